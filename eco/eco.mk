# Release 1.1 ECO on the signed-off top
#
# The frozen release 1.0 keeps rtl/, tb/, flow/ and constraints/, so make
# rebuilds its databases unchanged. Release 1.1 applies the patches in eco/
# to a copy of the sources, synthesizes the patched RTL, copies the changed
# registers' fan-in cones into the signed-off top (flow variant axi_errors)
# and signs that off with signoff/ire_top_eco.toml.

ECO_SRC = $(BUILD)/eco/src
ECO_PATCHES = eco/ire_regs.patch eco/ire_top_tb.patch
ECO_VARIANT = axi_errors
ECO_RESULTS = $(BUILD)/ire_top/results/ihp-sg13g2/ire_top/$(ECO_VARIANT)
ECO_LOGS = $(BUILD)/ire_top/logs/ihp-sg13g2/ire_top/$(ECO_VARIANT)
ECO_REPORTS = $(BUILD)/ire_top/reports/ihp-sg13g2/ire_top/$(ECO_VARIANT)
ECO_STAMP = $(BUILD)/ire_top/stamp
TOP_FINAL = $(BUILD)/ire_top/results/ihp-sg13g2/ire_top/fix
# Registers whose next state release 1.1 changes, named as in the RTL
ECO_REGISTERS = u_regs/axi_bresp[1] u_regs/axi_rresp[1]
# The top's own sources, with the patched copies in place of rtl/
ECO_TOP_RTL = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(filter-out $(TILE_RTL_FILES),$(call design_field,ire_top,files)))
TILE_RTL_FILES = $(filter-out %/ire_clock_gate.v %/ire_reset_copies.v,$(call design_field,ire_tile,files))
ECO_SCRIPTS = eco/cone.tcl eco/axi_errors.tcl eco/route.tcl eco/route_scratch.tcl eco/route_setup.tcl flow/ire_top/eco_procs.tcl flow/ire_top/rc.tcl

.PHONY: eco-sources eco-synth eco-cone eco signoff-eco checks-eco eco-mutants

# Patched sources
eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(wildcard rtl/*.v tb/*.sv)
	@echo "[eco] applying $(ECO_PATCHES) to a copy of rtl/ and tb/"
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# Write a stamp's hash of its inputs, touching it only when the hash changes
# The hashes are written under make -n as well, so that a dry run lists only
# the steps that would run again.
define eco_hash
	+@mkdir -p $(@D)
	+@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; \
	elif cmp -s $@.new.$$$$ $(basename $@); then rm $@.new.$$$$; cp -p $(basename $@) $@; \
	else mv $@.new.$$$$ $@; echo "[eco] inputs changed: $(notdir $(basename $@))"; fi
endef

# Synthesis of the patched RTL, on the same tile views as release 1.0
eco-synth: $(ECO_STAMP)/eco_synth

$(ECO_STAMP)/eco_synth.sha: $(ECO_SRC)/stamp $(ECO_STAMP)/synth FORCE
	$(call eco_hash,$(ECO_STAMP)/synth $(ECO_TOP_RTL) $(call block_sdc,ire_top) flow/ire_top/config.mk $(COMMON_MAKE),$(ECO_TOP_RTL))

$(ECO_STAMP)/eco_synth: $(ECO_STAMP)/eco_synth.sha
	@echo "[eco] synthesis of the patched RTL started"
	@mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/1_* $(ECO_RESULTS)/clock_period.txt
	$(call orfs,ire_top) FLOW_VARIANT=$(ECO_VARIANT) VERILOG_FILES="$(ECO_TOP_RTL)" \
	  do-yosys-canonicalize do-yosys do-1_synth
	cp $< $@

# Fan-in cones of the changed registers
eco-cone: $(ECO_RESULTS)/cone.tcl

$(ECO_RESULTS)/cone.tcl: $(ECO_STAMP)/eco_synth eco/cone.tcl
	ECO_SYNTH_DB=$(ECO_RESULTS)/1_synth.odb ECO_REGISTERS="$(ECO_REGISTERS)" ECO_CONE=$@.new \
	  openroad -exit -no_init -no_splash -threads 2 eco/cone.tcl | tee $(ECO_RESULTS)/cone.log
	mv $@.new $@

# The ECO on a copy of release 1.0's final database
eco: $(ECO_STAMP)/eco_final

$(ECO_STAMP)/eco_final.sha: $(ECO_STAMP)/fix $(ECO_RESULTS)/cone.tcl FORCE
	$(call eco_hash,$(ECO_STAMP)/fix $(ECO_RESULTS)/cone.tcl $(ECO_SCRIPTS) flow/ire_top/config.mk $(COMMON_MAKE),$(call block_cores,ire_top))

$(ECO_STAMP)/eco_final: $(ECO_STAMP)/eco_final.sha
	@echo "[eco] ECO started"
	@touch $<.start
	rm -f $(ECO_RESULTS)/6_* $(ECO_RESULTS)/7_* $(ECO_LOGS)/6_* $(ECO_LOGS)/7_* $(ECO_REPORTS)/6_* $(ECO_REPORTS)/7_*
	cp $(TOP_FINAL)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(TOP_FINAL)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	before=$(CURDIR)/$(TOP_FINAL)/6_fix_after; [ -f $${before}_slow.spef ] || before=$(CURDIR)/$(TOP_FINAL)/6_fix_before; \
	$(call orfs,ire_top) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/eco/axi_errors.tcl RUN_LOG_NAME_STEM=7_eco \
	  IRE_FLOW_DIR=$(CURDIR)/flow/ire_top ECO_CONE=$(CURDIR)/$(ECO_RESULTS)/cone.tcl ECO_BEFORE_SPEF=$$before
	cp $(ECO_RESULTS)/6_0_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_routed.sdc $(ECO_RESULTS)/6_final.sdc
	$(call orfs,ire_top) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds
	$(call orfs,ire_top) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=6_timing \
	  REPORT_STAGE=6_final
	$(call block_picture_in,ire_top,6_final,$(ECO_VARIANT))
	RESULTS_DIR=$(CURDIR)/$(ECO_RESULTS) REPORTS_DIR=$(CURDIR)/$(ECO_REPORTS) QT_QPA_PLATFORM=offscreen \
	  XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/ire_top/gui openroad -gui -no_init -threads $(call block_cores,ire_top) \
	  eco/picture.tcl > $(ECO_LOGS)/6_eco_region_picture.log 2>&1
	cp $< $@
	@echo "[eco] ECO done in $$(( $$(date +%s) - $$(stat -c %Y $<.start) )) s"
	@rm -f $<.start

# Sign-off of the ECO
ECO_SIGNOFF_OUT = $(SIGNOFF_OUT)/ire_top_eco
signoff-eco: $(ECO_STAMP)/eco_final $(ECO_SRC)/stamp | signoff-top
	@mkdir -p $(SIGNOFF_OUT)
	@echo "[signoff] ire_top_eco started $$(date -u '+%H:%M:%S')"
	-signoff run signoff/ire_top_eco.toml $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT) > $(SIGNOFF_OUT)/ire_top_eco.log 2>&1
	@tail -n 1 $(SIGNOFF_OUT)/ire_top_eco.log | tee $(SIGNOFF_OUT)/ire_top_eco.verdict

# The own checks on the ECO's database, with release 1.0's tile, on the
# netlist and parasitics of a sign-off run of the ECO (ECO_CHECK_FROM)
ECO_CHECK_FROM ?= $(ECO_SIGNOFF_OUT)
ECO_SPEF = $(firstword $(wildcard $(ECO_CHECK_FROM)/parasitics/slow_*.spef) $(ECO_RESULTS)/6_final.spef)
checks-eco:
	$(MAKE) --no-print-directory -k checks-top check-floorplan-eco CHECKS_OUT=$(BUILD)/checks/eco \
	  TOP_CHECK_DB=$(ECO_RESULTS)/6_final.odb TOP_CHECK_SPEF=$(ECO_SPEF)
	@failed=""; for run in $(FLAT_RUNS); do \
	  corner=$${run%%:*}; mode=$${run##*:}; \
	  spef=$$(ls $(ECO_CHECK_FROM)/parasitics/$${corner}_*.spef | head -n 1); \
	  echo "scripts/flat_timing.tcl -corner $$corner -mode $$mode (release 1.1 top)"; \
	  scripts/flat_timing.tcl -corner $$corner -mode $$mode -top_netlist $(ECO_CHECK_FROM)/layout/final.v \
	    -top_spef $$spef || failed="$$failed $$run"; \
	done; \
	for corner in $(RESET_ARC_RUNS); do \
	  spef=$$(ls $(ECO_CHECK_FROM)/parasitics/$${corner}_*.spef | head -n 1); \
	  echo "scripts/flat_timing.tcl -corner $$corner -mode func -resets 1 (release 1.1 top)"; \
	  scripts/flat_timing.tcl -corner $$corner -mode func -resets 1 -top_netlist $(ECO_CHECK_FROM)/layout/final.v \
	    -top_spef $$spef || failed="$$failed resets:$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO FLAT TIMING FAIL in$$failed"; exit 1; fi

# The floorplan targets on the ECO's database, which holds the new cells
check-floorplan-eco:
	$(FLOORPLAN_CHECK) ire_top $(ECO_RESULTS)/6_final.odb

# Sign-off's netlist and parasitics of the ECO alone, for its own checks
.PHONY: signoff-parasitics-eco
signoff-parasitics-eco: $(ECO_STAMP)/eco_final $(ECO_SRC)/stamp
	signoff run signoff/ire_top_eco.toml --only parasitics --out $(SIGNOFF_OUT)/ire_top_eco_parasitics

# Mutants of the changed decode
eco-mutants: $(ECO_SRC)/stamp
	eco/mutants.sh
