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

# Extract a routed block as sign-off does, with the kit's rules and the
# capacitance scaled for the one corner loaded, else estimate. The flow's
# own SPEF is nominal at every corner, and a slow view written from it came
# out 0.10 to 0.23 ns optimistic at the tile's outputs against the tile's
# sign-off (tile run t14).
set corner [lindex $::env(CORNERS) 0]
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $factor -gndc_factor $factor
  set spef [file join $::env(RESULTS_DIR) ${stage}_view_$corner.spef]
  write_spef $spef
  read_spef $spef
  puts "Extracted $stage.odb with the capacitance times $factor for the $corner view"
} else {
  estimate_parasitics -placement
}

# Write the timing model of the one corner loaded, and the abstract
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Wrote the $corner view of $::env(DESIGN_NAME) from $stage.odb"
