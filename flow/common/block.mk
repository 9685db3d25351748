# Block flow stages

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= /usr/bin/python3

.SECONDARY:
.PHONY: FORCE
FORCE:

# Read a field of designs/NAME.json
design_field = $(if $(1),$(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  [d := d[k] for k in sys.argv[2].split(".")]; print(" ".join(d) if isinstance(d, list) else d)' \
  designs/$(1).json $(2)))

# Inputs of a block, with overrides for experiments
block_rtl = $(or $($(1)_RTL),$(call design_field,$(1),files))
block_sdc = $(or $($(1)_SDC),$(firstword $(call design_field,$(1),flow.sdc)))
block_config = flow/$(1)/config.mk
block_results = $(BUILD)/$(1)/results/$(call design_field,$(1),platform)/$(1)/base
block_reports = $(BUILD)/$(1)/reports/$(call design_field,$(1),platform)/$(1)/base
block_logs = $(BUILD)/$(1)/logs/$(call design_field,$(1),platform)/$(1)/base
# A block with a late ECO (flow/NAME/fix.tcl) signs off the flow
# variant that it writes, else the finished layout
block_final = $(if $(wildcard flow/$(1)/fix.tcl),$(subst /base,/fix,$(call block_results,$(1))),$(call block_results,$(1)))

COMMON_MAKE = flow/common/platform.mk
# Scripts that only report or write views change no stage's result
COMMON_TCL = $(filter-out %/abstract.tcl %/cells.tcl %/check_constraints.tcl %/picture.tcl %/report.tcl,$(wildcard flow/common/*.tcl))

# Hook scripts by stage, found by file name in flow/NAME
stage_hooks_synth =
stage_hooks_floorplan = floorplan.tcl pins.tcl grid.tcl scan.tcl macros.tcl rc.tcl
stage_hooks_place = place.tcl scan_chains.tcl ports.tcl banks.tcl readback.tcl trees.tcl fastroute.tcl rc.tcl
stage_hooks_cts = trunk.tcl clock.tcl rc.tcl
stage_hooks_route = route.tcl fastroute.tcl rc.tcl
stage_hooks_eco = eco.tcl eco_procs.tcl fastroute.tcl rc.tcl
stage_hooks_finish = finish.tcl
stage_hooks_fix = fix.tcl eco_procs.tcl fastroute.tcl rc.tcl
block_hooks = $(wildcard $(addprefix flow/$(1)/,$(stage_hooks_$(2))))

# Inputs of each stage: the previous stage's hash, settings and scripts.
# NAME_VIEWS lists the views of hardened blocks that synthesis reads.
stage_inputs_synth = $(call block_rtl,$(1)) $(call block_sdc,$(1)) $(call block_config,$(1)) $(COMMON_MAKE) \
  $($(1)_VIEWS)
stage_inputs = $(BUILD)/$(1)/stamp/$(3).sha $(call block_sdc,$(1)) $(call block_config,$(1)) \
  $(COMMON_MAKE) $(COMMON_TCL) $(call block_hooks,$(1),$(2))

# Threads of each level (NAME_NUM_CORES), unless NUM_CORES is given on the
# command line
block_cores = $(if $(filter command line,$(origin NUM_CORES)),$(NUM_CORES),$(or $($(1)_NUM_CORES),$(NUM_CORES)))

# OpenROAD-flow-scripts for one block, one step at a time, since the stock
# flow's steps within a stage are not ordered for -j
orfs = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(call block_config,$(1)) \
  WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
  FLOW_COMMON=$(CURDIR)/flow/common \
  NUM_CORES=$(call block_cores,$(1)) \
  $(if $($(1)_RTL),VERILOG_FILES="$(abspath $($(1)_RTL))") \
  $(if $($(1)_SDC),SDC_FILE=$(abspath $($(1)_SDC))) \
  $($(1)_ORFS_ARGS)

# Settings that change results without being in a file
stage_settings = $($(1)_ORFS_ARGS) $(call block_rtl,$(1)) $(call block_sdc,$(1))

# Write the hash of a stage's inputs, touching the file only when the hash
# changes. The stage runs again when an input's content changes, never for a
# date alone.
# Each make writes its own temporary file, since two makes that share a
# level (the top and a sign-off run) compute the same hashes at once.
# A stage hashes the hash of the stage before it under the name of that
# stage's stamp, which holds the same hash once the stage has run. The
# hashes are written under make -n as well, so that a dry run lists every
# stage that would run again, down the chain. A hash that comes back to the
# one that the stage last ran with takes its stamp's date, so that a dry run
# with other settings costs no run.
define write_hash
	+@mkdir -p $(@D)
	+@{ echo '$(call stage_settings,$*)'; sha256sum $(1) | sed 's/\.sha$$//'; } | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; \
	elif cmp -s $@.new.$$$$ $(basename $@); then rm $@.new.$$$$; cp -p $(basename $@) $@; \
	else mv $@.new.$$$$ $@; echo "[$*] inputs changed: $(notdir $(basename $@))"; fi
endef

# Copy the hash into the stamp once a stage has finished
define finish_stage
	@cp $< $@
	@echo "[$*] $(1) done in $$(( $$(date +%s) - $$(stat -c %Y $<.start) )) s"
	@rm -f $<.start
endef

start_stage = @touch $<.start; echo "[$*] $(1) started"

$(BUILD)/%/stamp/synth.sha: FORCE
	$(call write_hash,$(call stage_inputs_synth,$*))

$(BUILD)/%/stamp/floorplan.sha: $(BUILD)/%/stamp/synth FORCE
	$(call write_hash,$(call stage_inputs,$*,floorplan,synth))

$(BUILD)/%/stamp/place.sha: $(BUILD)/%/stamp/floorplan FORCE
	$(call write_hash,$(call stage_inputs,$*,place,floorplan))

$(BUILD)/%/stamp/cts.sha: $(BUILD)/%/stamp/place FORCE
	$(call write_hash,$(call stage_inputs,$*,cts,place))

$(BUILD)/%/stamp/route.sha: $(BUILD)/%/stamp/cts FORCE
	$(call write_hash,$(call stage_inputs,$*,route,cts))

$(BUILD)/%/stamp/eco.sha: $(BUILD)/%/stamp/route FORCE
	$(call write_hash,$(call stage_inputs,$*,eco,route))

$(BUILD)/%/stamp/finish.sha: $(BUILD)/%/stamp/eco FORCE
	$(call write_hash,$(call stage_inputs,$*,finish,eco))

$(BUILD)/%/stamp/fix.sha: $(BUILD)/%/stamp/finish FORCE
	$(call write_hash,$(call stage_inputs,$*,fix,finish))

# The clock period file follows the constraints by date in the stock flow,
# so it is removed to follow them by content.
$(BUILD)/%/stamp/synth: $(BUILD)/%/stamp/synth.sha
	$(call start_stage,synthesis)
	@rm -f $(call block_results,$*)/clock_period.txt
	$(call orfs,$*) do-yosys-canonicalize do-yosys do-1_synth
	$(call finish_stage,synthesis)

$(BUILD)/%/stamp/floorplan: $(BUILD)/%/stamp/floorplan.sha
	$(call start_stage,floorplan)
	$(call orfs,$*) do-floorplan
	$(call finish_stage,floorplan)

$(BUILD)/%/stamp/place: $(BUILD)/%/stamp/place.sha
	$(call start_stage,placement)
	$(call orfs,$*) do-place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=3_report \
	  REPORT_STAGE=3_place
	$(call block_picture,$*,3_place)
	$(call finish_stage,placement)

$(BUILD)/%/stamp/cts: $(BUILD)/%/stamp/cts.sha
	$(call start_stage,clock tree)
	$(call orfs,$*) do-cts
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=4_report \
	  REPORT_STAGE=4_cts
	$(call finish_stage,clock tree)

$(BUILD)/%/stamp/route: $(BUILD)/%/stamp/route.sha
	$(call start_stage,routing)
	$(call orfs,$*) do-route
	$(call block_picture,$*,5_route)
	$(call finish_stage,routing)

# A block with an ECO script repairs its routed database in place of the
# router's copy, starting each time from the router's own result
$(BUILD)/%/stamp/eco: $(BUILD)/%/stamp/eco.sha
	$(call start_stage,ECO)
	$(if $(wildcard flow/$*/eco.tcl),$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/$*/eco.tcl RUN_LOG_NAME_STEM=5_4_eco)
	$(call finish_stage,ECO)

$(BUILD)/%/stamp/finish: $(BUILD)/%/stamp/finish.sha
	$(call start_stage,finishing)
	$(call orfs,$*) do-finish
	$(call orfs,$*) do-gds
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=6_timing \
	  REPORT_STAGE=6_final
	$(call finish_stage,finishing)

# A block with a late ECO script (fix.tcl) mends the finished layout in a flow
# variant of its own, fix, starting each time from a copy of the finished
# database, and writes its own final database, reports and GDS there
$(BUILD)/%/stamp/fix: $(BUILD)/%/stamp/fix.sha
	$(call start_stage,late ECO)
	$(if $(wildcard flow/$*/fix.tcl),rm -rf $(foreach d,results reports logs objects,$(BUILD)/$*/$(d)/$(call design_field,$*,platform)/$*/fix) && \
	  mkdir -p $(call block_final,$*) && \
	  cp $(call block_results,$*)/6_final.odb $(call block_final,$*)/6_0_routed.odb && \
	  cp $(call block_results,$*)/6_final.sdc $(call block_final,$*)/6_0_routed.sdc && \
	  $(call orfs,$*) FLOW_VARIANT=fix run RUN_SCRIPT=$(CURDIR)/flow/$*/fix.tcl RUN_LOG_NAME_STEM=6_0_fix && \
	  cp $(call block_final,$*)/6_0_routed.sdc $(call block_final,$*)/6_1_fill.sdc && \
	  cp $(call block_final,$*)/6_0_routed.sdc $(call block_final,$*)/6_final.sdc && \
	  $(call orfs,$*) FLOW_VARIANT=fix do-6_report do-gds && \
	  $(call orfs,$*) FLOW_VARIANT=fix run RUN_SCRIPT=$(CURDIR)/flow/common/report.tcl RUN_LOG_NAME_STEM=6_timing \
	    REPORT_STAGE=6_final && \
	  $(call block_picture_in,$*,6_final,fix))
	$(call finish_stage,late ECO)

# Views come from the database of the stage that NAME_VIEW_STAGE names,
# else from the one that sign-off reads: the late ECO's for a block that
# has one, the finished layout for the others. The late ECO's views are
# written into its own flow variant.
view_stage = $(or $($(1)_VIEW_STAGE),$(if $(wildcard flow/$(1)/fix.tcl),fix,finish))
view_database = $(view_database_$(call view_stage,$(1)))
view_database_place = 3_place
view_database_cts = 4_cts
view_database_route = 5_route
view_database_finish = 6_final
view_database_fix = 6_final
view_variant = $(if $(filter fix,$(call view_stage,$(1))),fix,base)

.SECONDEXPANSION:
$(BUILD)/%/stamp/abstract.sha: $(BUILD)/%/stamp/$$(call view_stage,$$*) FORCE
	$(call write_hash,$<.sha flow/common/abstract.tcl $(call block_sdc,$*) $(call block_config,$*))

# Write the timing views one corner at a time, since a session with several
# corners gives every view the slow corner's clock-to-output.
$(BUILD)/%/stamp/abstract: $(BUILD)/%/stamp/abstract.sha
	$(call start_stage,views from $(call view_variant,$*)/$(call view_database,$*))
	for corner in fast typ slow; do \
	  $(call orfs,$*) FLOW_VARIANT=$(call view_variant,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=7_abstract_$$corner CORNERS=$$corner ABSTRACT_STAGE=$(call view_database,$*) || exit 1; \
	done
	$(call finish_stage,views from $(call view_variant,$*)/$(call view_database,$*))

# Draw a stage's layout into its reports. The GUI draws off screen, so no
# display server is needed.
block_picture = mkdir -p -m 700 $(CURDIR)/$(BUILD)/$(1)/gui && \
  RESULTS_DIR=$(CURDIR)/$(call block_results,$(1)) REPORTS_DIR=$(CURDIR)/$(call block_reports,$(1)) \
  PICTURE_STAGE=$(2) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/$(1)/gui \
  openroad -gui -no_init -threads $(call block_cores,$(1)) flow/common/picture.tcl > $(call block_logs,$(1))/$(2)_picture.log 2>&1

block_picture_in = mkdir -p -m 700 $(CURDIR)/$(BUILD)/$(1)/gui && \
  RESULTS_DIR=$(CURDIR)/$(subst /base,/$(3),$(call block_results,$(1))) \
  REPORTS_DIR=$(CURDIR)/$(subst /base,/$(3),$(call block_reports,$(1))) \
  PICTURE_STAGE=$(2) QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=$(CURDIR)/$(BUILD)/$(1)/gui \
  openroad -gui -no_init -threads $(call block_cores,$(1)) flow/common/picture.tcl \
  > $(CURDIR)/$(subst /base,/$(3),$(call block_logs,$(1)))/$(2)_picture.log 2>&1

# Print the cell counts of every stage that exists
block_cells = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/common/cells.tcl RUN_LOG_NAME_STEM=cells

# Short names: make PREFIX-synth, PREFIX-floorplan and so on
define block_targets
.PHONY: $(2)-synth $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-eco $(2)-finish $(2)-fix $(2)-abstract $(2)-cells $(2)-times
$(2)-synth: $(BUILD)/$(1)/stamp/synth
$(2)-floorplan: $(BUILD)/$(1)/stamp/floorplan
$(2)-place: $(BUILD)/$(1)/stamp/place
$(2)-cts: $(BUILD)/$(1)/stamp/cts
$(2)-route: $(BUILD)/$(1)/stamp/route
$(2)-eco: $(BUILD)/$(1)/stamp/eco
$(2)-finish: $(BUILD)/$(1)/stamp/finish
$(2)-fix: $(BUILD)/$(1)/stamp/fix
$(2)-abstract: $(BUILD)/$(1)/stamp/abstract
$(2)-cells:
	@$$(call block_cells,$(1))
$(2)-times:
	@$$(call orfs,$(1)) elapsed
endef
