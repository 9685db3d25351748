# Stage timing report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $stage.sdc

# Take the extracted parasitics where they exist, else estimate them from
# placement, and take the tree's arrivals once it exists
if { [file exists $::env(RESULTS_DIR)/$stage.spef] } {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if { $stage != "3_place" } {
  set_propagated_clock [all_clocks]
}

set report $::env(REPORTS_DIR)/${stage}_timing.txt
puts "Writing $report"

# Summarize setup at the slow corner and hold at the fast one
proc timing_summary { label } {
  set line [format "%s %s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast)" \
    $::stage $label [sta::worst_slack -max -scene slow] \
    [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
  puts $line
  return $line
}
set summary [timing_summary "flow constraints"]

# Report the rest in function mode, where the scan enable is held off. The
# flow leaves it free, which also times the shift paths at the core period.
set scan_enable [get_ports -quiet scan_en]
if { $scan_enable != "" } {
  set_case_analysis 0 $scan_enable
  append summary "\n" [timing_summary "function mode"]
}

# Name the unit of a path's start or end, or port for a port
proc unit_of { pin } {
  set name [get_full_name $pin]
  if { [get_ports -quiet $name] != "" } {
    return port
  }
  set unit [lindex [split $name "/."] 0]
  if { [string match u_* $unit] } {
    return $unit
  }
  return $::env(DESIGN_NAME)
}

# Group the setup endpoints within 0.5 ns of failing by the units that
# start and end them
set ends [find_timing_paths -path_delay max -scenes slow -group_path_count 20000 \
  -endpoint_path_count 1 -slack_max 0.5]
array set worst {}
array set failing {}
foreach path $ends {
  set from [unit_of [get_property $path startpoint]]
  set to [unit_of [get_property $path endpoint]]
  set key "$from -> $to"
  set slack [get_property $path slack]
  if { ![info exists worst($key)] || $slack < $worst($key) } {
    set worst($key) $slack
  }
  incr failing($key)
}

# Summarize the clock arrival at the registers, at the slow corner
if { $stage != "3_place" } {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set line [format "%s clock arrival at %d registers (slow): %.3f to %.3f ns" $stage \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
  puts $line
  append summary "\n" $line
}

set out [open $report w]
puts $out $summary
puts $out "\nSetup endpoints with less than 0.5 ns of slack, by start and end unit (slow corner)"
foreach key [lsort -command { apply {{a b} { expr {$::worst($a) < $::worst($b) ? -1 : 1} }} } \
  [array names worst]] {
  puts $out [format "  %-44s %6d endpoints, worst %.3f ns" $key $failing($key) $worst($key)]
}
close $out

# Append the worst paths in full
report_checks -path_delay max -scenes slow -path_group clk_core -group_path_count 10 \
  -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay max -scenes slow -path_group asynchronous -digits 3 >> $report
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 3 >> $report

# Append the worst path from the scan enable
if { $scan_enable != "" } {
  unset_case_analysis $scan_enable
  report_checks -path_delay max -scenes slow -from $scan_enable -digits 3 >> $report
}
