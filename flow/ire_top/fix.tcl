# Late ECO on the finished top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_procs.tcl]

# Extract the finished top as sign-off does
set ::ire_port_pins [ire_port_clock_pins]
ire_extract 6_fix_before

# Pass the finished top through when it meets sign-off's limits
# These figures are sign-off's, but for the port registers: sign-off times
# them without the late derate and from a mean 0.064 to 0.076 ns lower
# (top runs r30 and r32), so its 0.5 ns stands at about 0.44 ns here.
set routing_report [file join [file dirname $::env(REPORTS_DIR)] base 5_eco_drc.rpt]
if { ![file exists $routing_report] } {
  set routing_report [file join [file dirname $::env(REPORTS_DIR)] base 5_route_drc.rpt]
}
if { ![file exists $routing_report] } {
  utl::error FLW 43 "No routing report of the finished top: its routing is unknown."
}
lassign [ire_port_spread] mean earliest latest
set misses {}
foreach {miss failed} [list \
  setup [expr {[sta::worst_slack_cmd max] < 0}] \
  hold [expr {[sta::worst_slack_cmd min] < 0}] \
  slew [expr {[sta::max_slew_violation_count] > 0}] \
  capacitance [expr {[sta::max_capacitance_violation_count] > 0}] \
  "port registers" [expr {$latest > 0.44}] \
  routing [expr {[file size $routing_report] > 0}]] {
  if { $failed } {
    lappend misses $miss
  }
}
if { $misses == {} } {
  puts "ECO: the finished top meets setup, hold, slew, capacitance and port-register skew, and its routing is clean:\
    written through unchanged"
  file copy -force $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
puts "ECO: the finished top misses [join $misses {, }]: mended and routed again"

# Margins against what the whole routing moves: sign-off's figures of run
# r32 against this stage's after its edits on run r30's finished top
set port_limit 0.37
set setup_margin 0.3
set hold_margin 0.12
set ::ire_port_margin 0.39
set ::ire_wire_delay 0.0002

# Note each cell's master and each net, then open the layout for edits
ire_open_edits before

# Feed late port-register groups from higher up (P)
ire_late_groups $port_limit
ire_new_net_loads

# Buffer weak drivers within the setup margin (S)
ire_weak_drivers $setup_margin fix_drive
ire_new_net_loads

# Delay data pins within the hold margin (H)
ire_hold_cells $hold_margin fix_hold
ire_new_net_loads
set ::ire_port_pins [ire_port_clock_pins]
ire_report 6_fix_after_edits

# Legalize the new cells alone, then route the whole top again on the same
# placement
ire_close_edits before 200 IRE_FIX_EDIT_ONLY 6_fix_edit.odb 6_fix 6_1_fill.odb
