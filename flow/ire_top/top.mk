# Top build

# Stages of ire_top, which read the tile's views
$(eval $(call block_targets,ire_top,top))
$(BUILD)/ire_top/stamp/synth.sha: $(BUILD)/ire_tile/stamp/abstract

# Region utilization after placement
.PHONY: top-regions
top-regions: $(BUILD)/ire_top/stamp/place
	$(call orfs,ire_top) run RUN_SCRIPT=$(CURDIR)/flow/ire_top/regions.tcl \
	  RUN_LOG_NAME_STEM=3_regions REPORT_STAGE=3_place

# Layout picture of the placed top
.PHONY: top-picture
top-picture: $(BUILD)/ire_top/stamp/place
	RESULTS_DIR=$(CURDIR)/$(call block_results,ire_top) REPORTS_DIR=$(CURDIR)/$(call block_reports,ire_top) \
	  PICTURE_STAGE=3_place xvfb-run -a openroad -gui -no_splash flow/common/picture.tcl

# Supply feed points for sign-off's IR drop, written from the placed grid
.PHONY: top-sources
top-sources: $(BUILD)/ire_top/stamp/place
	$(call orfs,ire_top) run RUN_SCRIPT=$(CURDIR)/flow/ire_top/sources.tcl RUN_LOG_NAME_STEM=3_sources \
	  SOURCES_STAGE=3_place SOURCES_FILE=$(CURDIR)/flow/ire_top/power_sources.toml
