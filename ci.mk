# Continuous integration

BUILD ?= build
PYTHON ?= /usr/bin/python3
CI_OUT ?= $(BUILD)/ci
comma := ,
CI_MAKEFILE := $(firstword $(MAKEFILE_LIST))
OPENROAD_PYTHON = openroad -exit -no_init -python
TILE_BASE = $(BUILD)/ire_tile/results/ihp-sg13g2/ire_tile/base
TILE_LOGS = $(BUILD)/ire_tile/logs/ihp-sg13g2/ire_tile/base
TOP_BASE = $(BUILD)/ire_top/results/ihp-sg13g2/ire_top/base

# Run one step into its own log and record whether it passed
define ci_step
	@mkdir -p $(CI_OUT)
	@echo "[ci] $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_OUT)/$(1).log 2>&1; then \
	  echo pass > $(CI_OUT)/$(1).status; \
	  echo "[ci] $(1) passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo fail > $(CI_OUT)/$(1).status; \
	  echo "[ci] $(1) FAILED in $$(( $$(date +%s) - start )) s, last lines of $(CI_OUT)/$(1).log:"; \
	  tail -n 25 $(CI_OUT)/$(1).log | sed 's/^/[ci]     /'; \
	fi
endef

CI_STEPS = model tile-function top-function tile-place tile-flow-logs tile-early tile-floorplan top-synth top-early

.PHONY: ci ci-steps $(addprefix ci-,$(CI_STEPS))

# Run every step, then count them
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	-@$(MAKE) --no-print-directory -f $(CI_MAKEFILE) -k -j 4 ci-steps
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_OUT)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "[ci] failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-steps: $(addprefix ci-,$(CI_STEPS))

# Reference model
ci-model:
	$(call ci_step,model,$(PYTHON) model/test_model.py)

# Benches and mutants at each level
ci-tile-function:
	$(call ci_step,tile-function,signoff run signoff/ire_tile.toml --only lock$(comma)design$(comma)bench$(comma)mutants --out $(CI_OUT)/tile_function)

ci-top-function: | ci-tile-function
	$(call ci_step,top-function,signoff run signoff/ire_top.toml --only lock$(comma)design$(comma)bench$(comma)mutants --out $(CI_OUT)/top_function)

# Tile flow through placement
# The flow's stages run one at a time, since the stock flow's steps within a stage are not ordered for -j.
ci-tile-place:
	$(call ci_step,tile-place,$(MAKE) -j1 --no-print-directory tile-place)

# Look for constraints that matched nothing and cells that were never placed
ci-tile-flow-logs: | ci-tile-place
	$(call ci_step,tile-flow-logs,test -s $(TILE_BASE)/3_place.odb && \
	  ! grep -HE '\[(WARNING|ERROR) (STA|ORD|GPL|DPL)-[0-9]+\].*(not found|no match|unplaced|illegal)' $(TILE_LOGS)/*.log)

# Constraints and taps before routing
ci-tile-early: | ci-tile-place
	$(call ci_step,tile-early,signoff run signoff/ire_tile.toml --early $(TILE_BASE)/3_place.odb --out $(CI_OUT)/tile_early)

# Floorplan and scan targets
ci-tile-floorplan: | ci-tile-place
	$(call ci_step,tile-floorplan,$(OPENROAD_PYTHON) scripts/check_floorplan.py ire_tile $(TILE_BASE)/3_place.odb)

# Top constraints on its synthesized netlist
ci-top-synth:
	$(call ci_step,top-synth,$(MAKE) -j1 --no-print-directory top-synth)

ci-top-early: | ci-top-synth
	$(call ci_step,top-early,signoff run signoff/ire_top.toml --early $(TOP_BASE)/1_2_yosys.v --out $(CI_OUT)/top_early)

# Show that the floorplan check fails on a tile database with one pin moved north
.PHONY: check-floorplan-altered
check-floorplan-altered:
	@mkdir -p $(CI_OUT)
	! $(OPENROAD_PYTHON) scripts/check_floorplan.py ire_tile $(TILE_BASE)/3_place.odb \
	  --altered $(CI_OUT)/ire_tile_altered.odb
