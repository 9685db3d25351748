# Tile clock tree

# Give the tree's nets double spacing, against crosstalk from the datapath
create_ndr -name clock_double_spacing \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42} \
  -width {Metal2 0.2 Metal3 0.2 Metal4 0.2}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" && [llength [$net getITerms]] > 1 } {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr clock_nets
  }
}
puts "Double spacing on $clock_nets clock nets"

# Repair timing on the built tree
source $::env(FLOW_COMMON)/cts_repair.tcl
