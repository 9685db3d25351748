# Continuous integration

BUILD ?= build
PYTHON ?= /usr/bin/python3
CI_OUT ?= $(BUILD)/ci
comma := ,
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OPENROAD_PYTHON = openroad -exit -no_init -no_splash -threads 2 -python
TILE_BASE = $(call block_results,ire_tile)
TILE_LOGS = $(call block_logs,ire_tile)
TOP_BASE = $(call block_results,ire_top)

# Run one step into its own log and record whether it passed
define ci_step
	@mkdir -p $(CI_OUT)
	@echo "[ci] $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1 < /dev/null; then \
	  echo pass > $(CI_OUT)/$(1).status; \
	  echo "[ci] $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo fail > $(CI_OUT)/$(1).status; \
	  echo "[ci] $(1) FAILED in $$(( $$(date +%s) - start )) s, last lines of $(CI_OUT)/$(1).log:"; \
	  tail -n 25 $(CI_OUT)/$(1).log | sed 's/^/[ci]     /'; \
	fi
endef

CI_STEPS = model tile-function top-function tile-place tile-constraints tile-early tile-floorplan tile-fanout \
  top-synth top-early top-place top-floorplan

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

# Run every step, then count them
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@echo "[ci] started $$(date -u '+%H:%M:%S')"
	-@$(MAKE) --no-print-directory -f $(CI_MAKEFILE) -k -j 4 ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "[ci] failed: $$step"; fi; \
	done; \
	echo "[ci] ended $$(date -u '+%H:%M:%S')"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Reference model
ci-model:
	$(call ci_step,model,$(PYTHON) model/test_model.py)

# Benches, coverage and mutants at each level
ci-tile-function:
	$(call ci_step,tile-function,signoff run signoff/ire_tile.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(CI_OUT)/tile_function)

ci-top-function: | ci-tile-function
	$(call ci_step,top-function,signoff run signoff/ire_top.toml --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants \
	  --out $(CI_OUT)/top_function)

# Tile flow through placement
# The stages run one at a time, since the stock flow's steps within a stage
# are not ordered for -j.
ci-tile-place:
	$(call ci_step,tile-place,$(MAKE) -j1 --no-print-directory -f $(CI_MAKEFILE) tile-place && test -s $(TILE_BASE)/3_place.odb)

# Fail on constraints that match nothing, unplaced or illegal cells in the
# flow's logs, and on untimed endpoints of the placed tile
ci-tile-constraints: | ci-tile-place
	$(call ci_step,tile-constraints,\
	  ! grep -HE '\[(WARNING|ERROR) (STA|ORD|GPL|DPL)-[0-9]+\].*(not found|no valid objects|unplaced|illegal)' \
	    $(TILE_LOGS)/[1-3]_*.log && \
	  $(call orfs,ire_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/check_constraints.tcl \
	    RUN_LOG_NAME_STEM=3_constraints REPORT_STAGE=3_place && \
	  ! grep -HE '\[(WARNING|ERROR) STA-[0-9]+\]' $(TILE_LOGS)/3_constraints.log)

# Constraints and taps before routing
ci-tile-early: | ci-tile-place
	$(call ci_step,tile-early,signoff run signoff/ire_tile.toml --early $(TILE_BASE)/3_place.odb --out $(CI_OUT)/tile_early)

# Floorplan, macros, supplies and scan of the placed tile
ci-tile-floorplan: | ci-tile-place
	$(call ci_step,tile-floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py ire_tile $(TILE_BASE)/3_place.odb)

# Fanout of the synthesized tile
ci-tile-fanout: | ci-tile-place
	$(call ci_step,tile-fanout,scripts/fanout.tcl -top ire_tile $(TILE_BASE)/1_2_yosys.v)

# Top synthesis on views of the placed tile, then its constraints
ci-top-synth: | ci-tile-place
	$(call ci_step,top-synth,$(MAKE) -j1 --no-print-directory -f $(CI_MAKEFILE) top-synth ire_tile_VIEW_STAGE=place)

ci-top-early: | ci-top-synth
	$(call ci_step,top-early,signoff run signoff/ire_top.toml --early $(TOP_BASE)/1_2_yosys.v --out $(CI_OUT)/top_early)

# Top floorplan and placement on the same views, held to the floorplan targets
ci-top-place: | ci-top-synth
	$(call ci_step,top-place,$(MAKE) -j1 --no-print-directory -f $(CI_MAKEFILE) top-place ire_tile_VIEW_STAGE=place \
	  && test -s $(TOP_BASE)/3_place.odb)

ci-top-floorplan: | ci-top-place
	$(call ci_step,top-floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py ire_top $(TOP_BASE)/3_place.odb)

# Show that the floorplan check fails on a tile database with one pin moved north
.PHONY: check-floorplan-altered
check-floorplan-altered:
	@mkdir -p $(CI_OUT)
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py ire_tile $(TILE_BASE)/3_place.odb \
	  --altered $(CI_OUT)/ire_tile_altered.odb

# Show that the floorplan check fails on a tile database with a tenth of its
# rows cut off the core, for its utilization
.PHONY: check-floorplan-shrunk
check-floorplan-shrunk:
	@mkdir -p $(CI_OUT)
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py ire_tile $(TILE_BASE)/3_place.odb \
	  --shrunk $(CI_OUT)/ire_tile_shrunk.odb | tee $(CI_OUT)/ire_tile_shrunk.log
	grep -q 'FAIL  utilization' $(CI_OUT)/ire_tile_shrunk.log
