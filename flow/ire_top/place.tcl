# Placement timing repair

# Move the BIST read-back logic into the SRAM band
source [file join [file dirname [info script]] readback.tcl]

# Buffer long wires, which cross most of the die here, then repair setup at
# the slow corner on placement parasitics and legalize again. Hold waits for
# the clock tree: with ideal clocks the tiles' internal insertion delay reads
# as a hold miss at every tile input.
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement 1000
check_placement

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supplies of the cells added here
source $::env(FLOW_COMMON)/connect.tcl
