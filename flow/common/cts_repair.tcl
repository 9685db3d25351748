# Timing repair after the clock tree

# Read the constraints again now that the tree exists, so that the port
# budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize what the repair moved or added
detailed_placement
check_placement -verbose

# Connect the supply pins of the new buffers
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
