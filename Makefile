# lannion-ire build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

# Eight threads for every tool run
NUM_CORES := 8
export NUM_CORES

include flow/common/block.mk

.PHONY: help
help:
	@echo "make vectors                     write the test vectors into tests/cases"
	@echo "make tile-synth ... tile-finish  build ire_tile up to a stage"
	@echo "make tile-abstract               write the tile's LEF and Liberty views"
	@echo "make tile-cells                  print the tile's cell counts by stage"
	@echo "make tile-times                  print the tile's run time by step"

# Test vectors
.PHONY: vectors
vectors:
	/usr/bin/python3 model/gen_vectors.py

# Tile
$(eval $(call block_targets,ire_tile,tile))

# Top
-include flow/ire_top/top.mk

# Continuous integration and sign-off
-include ci.mk signoff.mk
