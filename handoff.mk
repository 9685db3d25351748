# Hand-off views for chip integration
#
# make handoff writes the views of both levels into build/handoff from the
# databases that sign-off read after the last ECO, and make handoff-check
# reads them back. Neither builds anything: run make signoff first.

HANDOFF_OUT ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_CHECK_OUT ?= $(BUILD)/handoff_check
# The build folder that the views come from
HANDOFF_FROM ?= $(BUILD)
# Threads of each tool run
HANDOFF_THREADS ?= 2
export HANDOFF_THREADS
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

HANDOFF_LEVELS = ire_tile ire_top
HANDOFF_MODES = func shift
HANDOFF_CORNERS = slow typ fast

# Corner conditions as sign-off and the SRAM's views name them
condition_slow = 1p08V_125C
condition_typ = 1p20V_25C
condition_fast = 1p32V_m40C
sram_condition_slow = 1p08V_125C
sram_condition_typ = 1p20V_25C
sram_condition_fast = 1p32V_m55C

# Databases that sign-off reads, and its own runs
signoff_run_ire_tile = ire_tile
signoff_run_ire_top = ire_top
HANDOFF_TILE = $(HANDOFF_FROM)/ire_tile/results/ihp-sg13g2/ire_tile/base
HANDOFF_TOP = $(HANDOFF_FROM)/ire_top/results/ihp-sg13g2/ire_top/fix
handoff_signoff = $(HANDOFF_FROM)/signoff/$(signoff_run_$(1))
handoff_spef = $(call handoff_signoff,$(1))/parasitics/$(2)_$(condition_$(2)).spef
handoff_timing = $(call handoff_signoff,$(1))/timing/$(2)/$(3)_$(condition_$(3))
HANDOFF_SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
HANDOFF_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_MAP = $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

# Timing views of the top's macros at a corner
top_macro_libs = -lib $(HANDOFF_SRAM_VIEWS)/lib/$(HANDOFF_SRAM)_$(1)_$(sram_condition_$(1)).lib -lib $(2)/ire_tile_$(1).lib

HANDOFF_FILES = clock_reference.txt $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level).pg.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib $(level)_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode)_$(corner).sdc)))

# Run one step into its own log, print the lines that match a pattern, and
# stop with the log's end on a failure
define handoff_step
	@echo "[handoff] $(1) started"
	@start=$$(date +%s); \
	if ( $(2) ) > $(HANDOFF_WORK)/$(1).log 2>&1 < /dev/null; then \
	  grep -E '$(3)' $(HANDOFF_WORK)/$(1).log | sed 's/^/[handoff]     /' || true; \
	  echo "[handoff] $(1) done in $$(( $$(date +%s) - start )) s"; \
	else \
	  echo "[handoff] $(1) FAILED in $$(( $$(date +%s) - start )) s, last lines of $(HANDOFF_WORK)/$(1).log:"; \
	  tail -n 20 $(HANDOFF_WORK)/$(1).log | sed 's/^/[handoff]     /'; \
	  exit 1; \
	fi
endef

.PHONY: handoff handoff-inputs handoff-gds handoff-views handoff-sdc handoff-reference handoff-copies

handoff: handoff-gds handoff-views handoff-reference handoff-copies
	$(PYTHON) scripts/handoff_contents.py --folder $(HANDOFF_OUT) $(HANDOFF_FILES)

# Start afresh, once sign-off's runs are shown to be of the databases in the build
handoff-inputs:
	@rm -rf $(HANDOFF_OUT) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF_OUT) $(HANDOFF_WORK)
	$(call handoff_step,inputs,$(PYTHON) scripts/handoff_inputs.py --build $(HANDOFF_FROM) \
	  $(foreach level,$(HANDOFF_LEVELS),$(signoff_run_$(level))),.)

# Merge the tile's and the SRAM's own GDS into the top's
handoff-gds: handoff-inputs
	$(call handoff_step,gds,$(KLAYOUT_PYTHON) scripts/handoff_gds.py --top $(HANDOFF_TOP)/6_final.gds \
	  --macro $(HANDOFF_TILE)/6_final.gds --macro $(HANDOFF_SRAM_VIEWS)/gds/$(HANDOFF_SRAM).gds \
	  --out $(HANDOFF_OUT)/ire_top.gds,^(Merged|Every|Wrote))
	cp $(HANDOFF_TILE)/6_final.gds $(HANDOFF_OUT)/ire_tile.gds

# Write the top's Liberty at each corner, and its abstract with the slow one
# Timing views are written from sign-off's export of the final database,
# whose names match its parasitics.
define handoff_views_rule
.PHONY: handoff-views-$(1)
handoff-views: handoff-views-$(1)
handoff-views-$(1): handoff-inputs
	$$(call handoff_step,views_ire_top_$(1),scripts/handoff_views.tcl -level ire_top -corner $(1) \
	  -sdc constraints/ire_top_func.sdc -spef $$(call handoff_spef,ire_top,$(1)) \
	  $$(call top_macro_libs,$(1),$(HANDOFF_TILE)) -out $(HANDOFF_OUT) \
	  $(if $(filter slow,$(1)),-lef $(HANDOFF_OUT)/ire_top.lef) $$(call handoff_signoff,ire_top)/layout/final.odb,^Wrote)
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_views_rule,$(corner))))

# Measure the clock reference and write the standalone constraints of each level, mode and corner
define handoff_sdc_rule
.PHONY: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc: handoff-sdc-$(1)-$(2)-$(3)
handoff-sdc-$(1)-$(2)-$(3): handoff-inputs
	$$(call handoff_step,sdc_$(1)_$(2)_$(3),scripts/handoff_sdc.tcl -level $(1) -mode $(2) -corner $(3) \
	  -sdc constraints/$(1)_$(2).sdc -spef $$(call handoff_spef,$(1),$(3)) \
	  $(if $(filter ire_top,$(1)),$$(call top_macro_libs,$(3),$(HANDOFF_TILE))) \
	  -out $(HANDOFF_OUT) -reference $(HANDOFF_WORK)/clock_reference_$(1)_$(2)_$(3).txt \
	  -signoff_timing $$(call handoff_timing,$(1),$(2),$(3)) $$(call handoff_signoff,$(1))/layout/final.odb,^(Wrote|Error))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc_rule,$(level),$(mode),$(corner))))))

handoff-reference: handoff-sdc
	@awk 'FNR > 1 || NR == 1' $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/clock_reference_$(level)_$(mode)_$(corner).txt))) \
	  > $(HANDOFF_OUT)/clock_reference.txt
	@sed 's/^/[handoff]     /' $(HANDOFF_OUT)/clock_reference.txt

# Copy the tile's abstract and Liberty, sign-off's netlists and its parasitics
handoff-copies: handoff-inputs
	cp $(HANDOFF_TILE)/ire_tile.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/ire_tile_$(corner).lib) $(HANDOFF_OUT)/
	$(foreach level,$(HANDOFF_LEVELS),\
	  cp $(call handoff_signoff,$(level))/layout/final.v $(HANDOFF_OUT)/$(level).v && \
	  cp $(call handoff_signoff,$(level))/layout/final.pg.v $(HANDOFF_OUT)/$(level).pg.v && \
	  $(foreach corner,$(HANDOFF_CORNERS),\
	    cp $(call handoff_signoff,$(level))/parasitics/$(corner)_*.spef $(HANDOFF_OUT)/$(level)_$(corner).spef && ) \
	  ) true

# Read-back checks
# Each check runs to its end before the target fails.
.PHONY: handoff-check handoff-check-layout handoff-check-timing handoff-check-sdc handoff-check-faults

handoff-check:
	@failed=""; \
	for check in layout timing sdc; do \
	  $(MAKE) --no-print-directory handoff-check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECK FAIL in$$failed"; exit 1; fi; \
	echo "HANDOFF CHECK PASS"

# The abstracts against the GDS: die, pins, the chip's layer and the cells
handoff-check-layout:
	$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --lef $(HANDOFF_OUT)/ire_top.lef --gds $(HANDOFF_OUT)/ire_top.gds \
	  --map $(HANDOFF_MAP) --macro $(HANDOFF_OUT)/ire_tile.gds --macro $(HANDOFF_SRAM_VIEWS)/gds/$(HANDOFF_SRAM).gds
	$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py --lef $(HANDOFF_OUT)/ire_tile.lef --gds $(HANDOFF_OUT)/ire_tile.gds \
	  --map $(HANDOFF_MAP)

# The top's Liberty with the hand-off constraints against the top's sign-off
HANDOFF_TIMING_CORNERS = slow fast
handoff-check-timing:
	@failed=""; for corner in $(HANDOFF_TIMING_CORNERS); do \
	  echo "scripts/check_handoff_timing.tcl -level ire_top -mode func -corner $$corner"; \
	  scripts/check_handoff_timing.tcl -level ire_top -mode func -corner $$corner \
	    -sdc $(HANDOFF_OUT)/ire_top_func_$$corner.sdc -reference $(HANDOFF_OUT)/clock_reference.txt \
	    -signoff_timing $$(ls -d $(call handoff_signoff,ire_top)/timing/func/$${corner}_*) \
	    -out $(HANDOFF_CHECK_OUT) $(HANDOFF_OUT)/ire_top_$$corner.lib || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF TIMING FAIL in$$failed"; exit 1; fi

# Every level's constraints against its netlist, in each mode and at each corner
handoff-check-sdc:
	@failed=""; for level in $(HANDOFF_LEVELS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  macros=""; \
	  if [ $$level = ire_top ]; then \
	    macros="-lib $$(ls $(HANDOFF_SRAM_VIEWS)/lib/$(HANDOFF_SRAM)_$${corner}_*.lib) -lib $(HANDOFF_OUT)/ire_tile_$$corner.lib"; \
	  fi; \
	  echo "scripts/check_handoff_sdc.tcl -top $$level -corner $$corner -sdc $(HANDOFF_OUT)/$${level}_$${mode}_$$corner.sdc"; \
	  scripts/check_handoff_sdc.tcl -top $$level -corner $$corner -sdc $(HANDOFF_OUT)/$${level}_$${mode}_$$corner.sdc \
	    $$macros $(HANDOFF_OUT)/$$level.v | tail -n 4 || failed="$$failed $${level}_$${mode}_$$corner"; \
	done; done; done; \
	if [ -n "$$failed" ]; then echo "HANDOFF SDC CHECK FAIL in$$failed"; exit 1; fi

# Show each read-back check and each guard of make handoff failing on a broken view
HANDOFF_FAULTS = $(CHECKS_OUT)/faults/handoff
handoff-check-faults:
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(HANDOFF_FAULTS)/views
	@sed '/PIN axi_araddr\[0\]/,/END axi_araddr\[0\]/s/LAYER Metal4/LAYER Metal2/' $(HANDOFF_OUT)/ire_top.lef \
	  > $(HANDOFF_FAULTS)/pin_layer.lef
	$(call expect_failure,handoff_pin_layer,$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py \
	  --lef $(HANDOFF_FAULTS)/pin_layer.lef --gds $(HANDOFF_OUT)/ire_top.gds --map $(HANDOFF_MAP),pin axi_araddr.0. is on Metal2)
	$(call expect_failure,handoff_tile_emptied,$(KLAYOUT_PYTHON) scripts/check_handoff_layout.py \
	  --lef $(HANDOFF_OUT)/ire_top.lef --gds $(HANDOFF_OUT)/ire_top.gds --map $(HANDOFF_MAP) \
	  --macro $(HANDOFF_OUT)/ire_tile.gds --fault ire_tile,references ire_tile. which holds nothing)
	$(call expect_failure,handoff_fast_view_at_slow,scripts/check_handoff_timing.tcl -level ire_top -mode func -corner slow \
	  -sdc $(HANDOFF_OUT)/ire_top_func_slow.sdc -reference $(HANDOFF_OUT)/clock_reference.txt \
	  -signoff_timing $(call handoff_timing,ire_top,func,slow) -out $(HANDOFF_FAULTS) \
	  $(HANDOFF_OUT)/ire_top_fast.lib,differ from sign-off beyond their tolerance)
	@cp $(HANDOFF_OUT)/ire_top_func_slow.sdc $(HANDOFF_FAULTS)/unknown_port.sdc
	@echo 'set_input_delay -clock clk_core -max 6.3 [get_ports {dma_data[128]}]' >> $(HANDOFF_FAULTS)/unknown_port.sdc
	$(call expect_failure,handoff_unknown_port,scripts/check_handoff_sdc.tcl -top ire_top -corner slow \
	  -sdc $(HANDOFF_FAULTS)/unknown_port.sdc $(call top_macro_libs,slow,$(HANDOFF_OUT)) $(HANDOFF_OUT)/ire_top.v,not found)
	@grep -v 'res_valid res_data' $(HANDOFF_OUT)/ire_top_func_slow.sdc > $(HANDOFF_FAULTS)/unconstrained.sdc
	$(call expect_failure,handoff_unconstrained,scripts/check_handoff_sdc.tcl -top ire_top -corner slow \
	  -sdc $(HANDOFF_FAULTS)/unconstrained.sdc $(call top_macro_libs,slow,$(HANDOFF_OUT)) $(HANDOFF_OUT)/ire_top.v,unconstrained endpoints)
	$(call expect_failure,handoff_reference_of_fast,scripts/handoff_sdc.tcl -level ire_tile -mode func -corner slow \
	  -sdc constraints/ire_tile_func.sdc -spef $(call handoff_spef,ire_tile,slow) -out $(HANDOFF_FAULTS) \
	  -reference $(HANDOFF_FAULTS)/clock_reference.txt -signoff_timing $(call handoff_timing,ire_tile,func,fast) \
	  $(call handoff_signoff,ire_tile)/layout/final.odb,and sign-off.s is)
	@ln -s $(abspath $(HANDOFF_OUT))/* $(HANDOFF_FAULTS)/views/
	@rm $(HANDOFF_FAULTS)/views/ire_top.lef $(HANDOFF_FAULTS)/views/contents.txt
	@touch $(HANDOFF_FAULTS)/views/ire_top.lef
	$(call expect_failure,handoff_empty_view,$(PYTHON) scripts/handoff_contents.py --folder $(HANDOFF_FAULTS)/views \
	  $(HANDOFF_FILES),ire_top.lef is empty)
	@mkdir -p $(HANDOFF_FAULTS)/build/signoff/ire_tile $(HANDOFF_FAULTS)/build/ire_tile/results/ihp-sg13g2/ire_tile/base
	@cp $(call handoff_signoff,ire_tile)/report.json $(HANDOFF_FAULTS)/build/signoff/ire_tile/
	@ln -s $(abspath $(HANDOFF_TILE))/6_final.odb $(abspath $(HANDOFF_TILE))/6_final.gds \
	  $(HANDOFF_FAULTS)/build/ire_tile/results/ihp-sg13g2/ire_tile/base/
	@{ cat $(HANDOFF_TILE)/1_2_yosys.v; echo "// edited after sign-off"; } \
	  > $(HANDOFF_FAULTS)/build/ire_tile/results/ihp-sg13g2/ire_tile/base/1_2_yosys.v
	$(call expect_failure,handoff_stale_database,$(PYTHON) scripts/handoff_inputs.py --build $(HANDOFF_FAULTS)/build ire_tile,is not the file)
