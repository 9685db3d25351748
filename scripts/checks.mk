# Project checks beside signoff

BUILD ?= build
CHECKS_OUT ?= $(BUILD)/checks
CHECK_TILE_BASE ?= $(BUILD)/ire_tile/results/ihp-sg13g2/ire_tile/base
CHECK_TOP_BASE ?= $(BUILD)/ire_top/results/ihp-sg13g2/ire_top/base
# The top's final layout is the late ECO's flow variant
CHECK_TOP_FINAL ?= $(BUILD)/ire_top/results/ihp-sg13g2/ire_top/fix

# Judge the final databases unless given others
TILE_CHECK_DB ?= $(CHECK_TILE_BASE)/6_final.odb
TOP_CHECK_DB ?= $(CHECK_TOP_FINAL)/6_final.odb
TILE_CHECK_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/ire_tile/parasitics/slow_*.spef) $(CHECK_TILE_BASE)/6_final.spef)
TOP_CHECK_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/ire_top/parasitics/slow_*.spef) $(CHECK_TOP_FINAL)/6_final.spef)

# Read the top's macros from these views
SRAM_SLOW_LIB ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
TILE_SLOW_LIB ?= $(CHECK_TILE_BASE)/ire_tile_slow.lib
TOP_VIEWS = -lib $(SRAM_SLOW_LIB) -lib $(TILE_SLOW_LIB)

.PHONY: checks checks-tile checks-top check-faults
.PHONY: check-fanout-tile check-xcheck-tile check-xcheck-tile-synth check-scan-tile check-latency-tile
.PHONY: check-fanout-top check-xcheck-top check-xcheck-top-synth check-scan-top check-latency-top check-flat-timing
.PHONY: check-floorplan-tile check-floorplan-top

checks: checks-tile checks-top check-flat-timing check-reset-arcs
checks-tile: check-fanout-tile check-xcheck-tile check-scan-tile check-latency-tile check-floorplan-tile
checks-top: check-fanout-top check-xcheck-top check-scan-top check-latency-top check-floorplan-top

# Floorplan, macros, supplies, scan and utilization, judged on the placed
# databases from which the final layouts grew
FLOORPLAN_CHECK = openroad -exit -no_init -no_splash -threads 2 -python scripts/check_floorplan.py

check-floorplan-tile:
	$(FLOORPLAN_CHECK) ire_tile $(CHECK_TILE_BASE)/3_place.odb

check-floorplan-top:
	$(FLOORPLAN_CHECK) ire_top $(CHECK_TOP_BASE)/3_place.odb

# Check the tile
check-fanout-tile:
	scripts/fanout.tcl $(TILE_CHECK_DB)

check-xcheck-tile:
	scripts/xcheck.tcl -out $(CHECKS_OUT)/xcheck_tile $(TILE_CHECK_DB)

check-xcheck-tile-synth:
	scripts/xcheck.tcl -out $(CHECKS_OUT)/xcheck_tile_synth $(CHECK_TILE_BASE)/1_synth.odb

check-scan-tile:
	scripts/scan_shift.tcl -out $(CHECKS_OUT)/scan_tile $(TILE_CHECK_DB)

check-latency-tile:
	scripts/clock_latency.tcl -out $(CHECKS_OUT)/latency_tile $(if $(TILE_CHECK_SPEF),-spef $(TILE_CHECK_SPEF)) $(TILE_CHECK_DB)

# Check the top with the tile's results from the runs above
check-fanout-top:
	scripts/fanout.tcl $(TOP_VIEWS) $(TOP_CHECK_DB)

check-xcheck-top: check-xcheck-tile
	scripts/xcheck.tcl -out $(CHECKS_OUT)/xcheck_top $(TOP_VIEWS) \
	  -block $(CHECKS_OUT)/xcheck_tile/ire_tile.v $(TOP_CHECK_DB)

check-xcheck-top-synth: check-xcheck-tile-synth
	scripts/xcheck.tcl -out $(CHECKS_OUT)/xcheck_top_synth $(TOP_VIEWS) \
	  -block $(CHECKS_OUT)/xcheck_tile_synth/ire_tile.v $(CHECK_TOP_BASE)/1_synth.odb

check-scan-top: check-scan-tile
	scripts/scan_shift.tcl -out $(CHECKS_OUT)/scan_top $(TOP_VIEWS) \
	  -block $(CHECKS_OUT)/scan_tile/ire_tile.chains $(TOP_CHECK_DB)

check-latency-top: check-latency-tile
	scripts/clock_latency.tcl -out $(CHECKS_OUT)/latency_top $(TOP_VIEWS) $(if $(TOP_CHECK_SPEF),-spef $(TOP_CHECK_SPEF)) \
	  -block $(CHECKS_OUT)/latency_tile/ire_tile.latency $(TOP_CHECK_DB)

# Time both levels flat from signoff's netlists and parasitics
# All four runs go ahead, and the target fails after them if any failed.
FLAT_RUNS = slow:func fast:func slow:shift fast:shift
check-flat-timing:
	@failed=""; for run in $(FLAT_RUNS); do \
	  corner=$${run%%:*}; mode=$${run##*:}; \
	  echo "scripts/flat_timing.tcl -corner $$corner -mode $$mode"; \
	  scripts/flat_timing.tcl -corner $$corner -mode $$mode || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "FLAT TIMING FAIL in$$failed"; exit 1; fi

# Time the paths through clear pins behind the reset synchronizers, setup at
# slow and hold at fast in the functional mode
RESET_ARC_RUNS = slow fast
.PHONY: check-reset-arcs
check-reset-arcs:
	@failed=""; for corner in $(RESET_ARC_RUNS); do \
	  echo "scripts/flat_timing.tcl -corner $$corner -mode func -resets 1"; \
	  scripts/flat_timing.tcl -corner $$corner -mode func -resets 1 || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET ARC TIMING FAIL at$$failed"; exit 1; fi

# Show each check failing on a broken input
# A demonstration passes only when its check fails with the expected message.
expect_failure = @echo "[faults] $(1)"; \
	if $(2) > $(CHECKS_OUT)/faults/$(1).log 2>&1; then \
	  echo "[faults] $(1) passed a broken input"; exit 1; \
	fi; \
	grep -E '$(3)' $(CHECKS_OUT)/faults/$(1).log | head -n 3; \
	tail -n 1 $(CHECKS_OUT)/faults/$(1).log; \
	grep -qE '$(3)' $(CHECKS_OUT)/faults/$(1).log

FAULT_DB ?= $(CHECK_TILE_BASE)/4_cts.odb

check-faults:
	@mkdir -p $(CHECKS_OUT)/faults
	$(call expect_failure,fanout_buffered,scripts/fanout.tcl -top fanout_buffered tests/faults/fanout_buffered.v,drive more than)
	$(call expect_failure,unreset_res_valid,scripts/xcheck.tcl -out $(CHECKS_OUT)/faults/xcheck \
	  -fault tests/faults/unreset_res_valid.tcl $(FAULT_DB),unknown samples)
	$(call expect_failure,scan_skip_flop,scripts/scan_shift.tcl -out $(CHECKS_OUT)/faults/scan_skip \
	  -fault tests/faults/scan_skip_flop.tcl $(FAULT_DB),forks at)
	$(call expect_failure,scan_enable_low,scripts/scan_shift.tcl -out $(CHECKS_OUT)/faults/scan_enable \
	  -fault tests/faults/scan_enable_low.tcl $(FAULT_DB),BROKEN)
	$(call expect_failure,clock_net_unannotated,tests/faults/cut_clock_net.sh $(TILE_CHECK_SPEF) $(CHECKS_OUT)/faults/cut.spef \
	  && scripts/clock_latency.tcl -out $(CHECKS_OUT)/faults/latency_cut -spef $(CHECKS_OUT)/faults/cut.spef $(TILE_CHECK_DB),\
	  clock nets have no parasitics)
	$(call expect_failure,clock_delay_chain,scripts/clock_latency.tcl -out $(CHECKS_OUT)/faults/latency \
	  -fault tests/faults/clock_delay_chain.tcl $(FAULT_DB),exceeds the limit)
	$(call expect_failure,scan_enable_late,scripts/scan_shift.tcl -out $(CHECKS_OUT)/faults/scan_late \
	  -capture_lead 1 $(FAULT_DB),PROTOCOL VIOLATION.*before the rising clock edge)
	$(call expect_failure,flat_slow_cell,scripts/flat_timing.tcl -level ire_tile -corner slow -mode func \
	  -fault tests/faults/flat_slow_cell.tcl,Worst setup slack -[0-9])
	$(call expect_failure,reset_clear_pin,scripts/flat_timing.tcl -corner slow -mode func -resets 1 \
	  -fault tests/faults/reset_clear_pin.tcl,RESET ARC TIMING FAIL)
	$(call expect_failure,tile_outline,FAULT_DB=$(CHECK_TILE_BASE)/2_floorplan.odb \
	  openroad -exit -no_init -no_splash -threads 2 tests/faults/tile_outline.tcl,FLW-0034)
