# ire_tile flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common/platform.mk

export DESIGN_NAME = ire_tile
export DESIGN_NICKNAME = ire_tile
TILE_FLOW = $(PROJECT_ROOT)/flow/ire_tile

# Sources
export VERILOG_FILES = $(call design_paths,ire_tile,files)
export SDC_FILE = $(firstword $(call design_paths,ire_tile,flow.sdc))

# Leave the scan enable free in the constraints, so that repair sees the
# hold of the shift paths too
export IRE_SCAN_FREE = 1

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Floorplan, pins and grid
export PRE_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export IO_CONSTRAINTS = $(TILE_FLOW)/pins.tcl
export PDN_TCL = $(TILE_FLOW)/grid.tcl
export SKIP_REPAIR_TIE_FANOUT = 1

# Placement
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export PLACE_DENSITY = 0.66
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW)/scan_chains.tcl

# Clock tree
# The tree starts at the pin in the middle of the south edge. Leaves hold at
# most 8 sinks for the kit's fanout limit, and gated branches are balanced
# against free ones level by level.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 100 -balance_levels \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TILE_FLOW)/clock.tcl
# Hold is repaired to 0.15 ns, since routing took about 40 ps of an 80 ps
# margin.
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW)/route.tcl

# Views
export ABSTRACT_ENV = IRE_VIEWS=1
