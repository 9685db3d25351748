# lannion-ire build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Threads of every tool run at each level, stage and views alike. A
# NUM_CORES given on the command line sets both.
ire_tile_NUM_CORES = 8
ire_top_NUM_CORES = 12

include flow/common/block.mk

.PHONY: help
help:
	@echo "make vectors                     write the test vectors into tests/cases"
	@echo "make tile-synth ... tile-finish  build ire_tile up to a stage"
	@echo "make tile-abstract               write the tile's LEF and Liberty views (from ire_tile_VIEW_STAGE)"
	@echo "make tile-cells                  print the tile's cell counts by stage"
	@echo "make tile-times                  print the tile's run time by step"
	@echo "make top-synth ... top-finish    build ire_top up to a stage, on the tile's views"
	@echo "make top-fix                     mend the finished top by a late ECO (flow variant fix), or pass it through"
	@echo "make top-abstract                write the top's LEF and Liberty views from the late ECO's database"
	@echo "make top-regions                 print the top's region utilization after placement"
	@echo "make top-picture                 draw the placed top"
	@echo "make ci                          run the continuous integration steps"
	@echo "make checks                      run the project's own checks on the final layouts"
	@echo "make check-faults                show each own check failing on a broken input"
	@echo "make handoff                     write the views for chip integration into build/handoff"
	@echo "make handoff-check               read the hand-off views back"
	@echo "make handoff-check-faults        show each hand-off check failing on a broken view"

# Test vectors
.PHONY: vectors
vectors:
	/usr/bin/python3 model/gen_vectors.py

# Tile
$(eval $(call block_targets,ire_tile,tile))

# Top, whose synthesis embeds the tile's LEF and timing views
TILE_VIEWS = $(call block_results,ire_tile)
ire_top_VIEWS = $(addprefix $(TILE_VIEWS)/,ire_tile.lef ire_tile_slow.lib ire_tile_fast.lib ire_tile_typ.lib)
include flow/ire_top/top.mk

# Continuous integration, own checks and sign-off
include ci.mk
include scripts/checks.mk
include handoff.mk
-include signoff.mk
