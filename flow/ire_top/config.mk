# ire_top flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = ire_top
export DESIGN_NICKNAME = ire_top
TOP_FLOW = $(PROJECT_ROOT)/flow/ire_top

# Sources
# The tiles are hardened, so their RTL gives way to the tile's views. Only the
# clock gate and reset copy modules are shared between the levels.
TILE_RTL = $(filter-out %/ire_clock_gate.v %/ire_reset_copies.v,$(call design_paths,ire_tile,files))
export VERILOG_FILES = $(filter-out $(TILE_RTL),$(call design_paths,ire_top,files))
export SDC_FILE = $(firstword $(call design_paths,ire_top,flow.sdc))

# Leave the scan enable free in the constraints, so that it gets a port
# buffer and a fanout tree, and repair sees the hold of the shift paths too.
# Held at 0, it reached 2,594 scan pins unbuffered (top run r9).
export IRE_SCAN_FREE = 1

# Tile and SRAM views
TILE_VIEWS ?= $(PROJECT_ROOT)/build/ire_tile/results/ihp-sg13g2/ire_tile/base
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef $(TILE_VIEWS)/ire_tile.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib $(TILE_VIEWS)/ire_tile_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib $(TILE_VIEWS)/ire_tile_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib $(TILE_VIEWS)/ire_tile_typ.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/$(SRAM).gds $(TILE_VIEWS)/6_final.gds

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan, macros, pins and grid
# The floorplan script shares the tie cells itself.
export SKIP_REPAIR_TIE_FANOUT = 1
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 10.08 11.34
export IO_CONSTRAINTS = $(TOP_FLOW)/pins.tcl
export PDN_TCL = $(TOP_FLOW)/grid.tcl

# Wire parasitics for estimates at each corner, scaled as sign-off scales
# the extraction rules (rc.tcl)
export LAYER_PARASITICS_FILE = $(TOP_FLOW)/rc.tcl

# Routing layers, which placement reads as well
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Let repair change a cell's footprint. The platform allows only sizes of
# the same outline, so repair after the clock tree left an a22oi_1 driving
# 133 fF with a slew of 1.7 ns into a clock gate's enable, 0.51 ns short at
# the slow corner (top run r24, first attempt). Each repair step legalizes
# afterwards.
export MATCH_CELL_FOOTPRINT = 0

# Placement
# Global placement packs each region to this density where its wires pull
# the cells together, whatever the region's mean. At 0.60 the collector's
# 24 x 50 result flops and their AND-OR merge reached 55-60% over the middle
# of the east strip, a fence 41% full, and the draft route left 6,326
# Metal2 to Metal4 violations there (top run r28, first attempt). At 0.45 a
# trial global placement of that floorplan kept every 40 x 100 um window of
# the strip at or below 49%.
export PLACE_DENSITY = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
# Keep none of the timing-driven placer's repairs. Kept at its first pass
# (overflow 0.62), they added 64% of the cell area in buffers, sized on a
# spread-out placement (top run r24, first attempt). The resize step repairs
# the legal placement instead.
export GPL_KEEP_OVERFLOW = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/scan_chains.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place.tcl

# Repair buffers on nets that cross a tile land over it, where there are no
# rows. The nearest row can be most of a tile height away, so legalization
# may move a cell up to 1,000 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement 1000

# Clock tree
# trunk.tcl builds the trunk from the south pin to the SRAM band and its
# branches to the tiles and SRAMs, and hands the tree builder only the
# register tree, the clk_ctrl tree and the nets behind clock gates.
# clock.tcl then delays the branches to meet the registers and repairs
# timing.
export PRE_CTS_TCL = $(TOP_FLOW)/trunk.tcl
# Buffers 250 um apart, of 8 and 16 drive, took the registers' mean arrival
# from 4.4 to 3.5 ns at the slow corner against 100 um with drives of 4 and 8
# (top runs r11 and r12), since the top's trees cross up to 2 mm.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 250 -balance_levels \
  -buf_list {sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/clock.tcl
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.08

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
# The repair after global routing is left to the timing ECO, which repairs
# on extracted figures. Its 7 buffers for capacitance, routed incrementally,
# left 5 gcells of one track over at the upper SRAM row's edge after global
# routing had ended with none (top trial on the bank read registers).
export SKIP_INCREMENTAL_REPAIR = 1
# The route stage's detailed routing is a draft for the timing ECO, which
# extracts it, repairs and routes the whole top again (eco.tcl). One pass of
# the detailed router puts every wire in place for extraction; its remaining
# shorts and the antenna rounds would only be thrown away with the wires.
# A full pass on run r24 took 22 iterations and four antenna rounds.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
