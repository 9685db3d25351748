# IHP SG13G2 settings for every block

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_COMMON = $(PROJECT_ROOT)/flow/common
export PLATFORM = ihp-sg13g2

# Read a list from designs/NAME.json, as paths from the project's root
design_paths = $(if $(1),$(addprefix $(PROJECT_ROOT)/,$(shell /usr/bin/python3 -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); [d := d[k] for k in sys.argv[2].split(".")]; print(" ".join(d))' \
  $(PROJECT_ROOT)/designs/$(1).json $(2))))

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/fastroute.tcl

# Placement
# Repair and legalization add buffers whose supply pins are on no net until
# global_connect runs again. A block that has its own hook sources
# connect.tcl at its end.
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON)/connect.tcl

# Clock tree
# The constraints are read again after the tree is built, by a name that the
# stock flow does not clear.
export FLOW_SDC = $(SDC_FILE)
# The kit's fanout limit of 8 binds clock nets as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Routing
# Connect the antenna diodes that both routers add. The final report
# connects the fill cells.
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/connect.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_COMMON)/connect.tcl
# Decap cells break rule M1.b when placed after routing.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
