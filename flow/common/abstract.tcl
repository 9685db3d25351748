# Block views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(ABSTRACT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the block's own constraints, not the flow's copy, with the settings
# that views need (a driving cell would be counted into every arc)
foreach setting [split [env_var_or_empty ABSTRACT_ENV]] {
  set ::env([lindex [split $setting =] 0]) [lindex [split $setting =] 1]
}

# Keep the clock ideal before the tree exists
set ::clock_tree_built [expr {$stage != "3_place"}]
read_sdc $::env(FLOW_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# Take the extracted parasitics of a routed block, else estimate them
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}

# Write the timing model of the one corner loaded, and the abstract
set corner [lindex $::env(CORNERS) 0]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Wrote the $corner view of $::env(DESIGN_NAME) from $stage.odb"
