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

# Margins against what the whole routing moves: sign-off's figures of run
# r32 against this stage's after its edits on run r30's finished top
set port_limit 0.37
set setup_margin 0.3
set hold_margin 0.12
set ::ire_port_margin 0.39
set ::ire_wire_delay 0.0002

# SRAM outputs near their capacitance limit (C)
# The ECO stage buffers an SRAM output when its figures before routing put
# it over its limit; routing then lengthened two such wires, to 75 and
# 68 fF against 64 at sign-off (top run r34). Here each SRAM output is
# judged on its routed wires made 20% heavier, for what routing the top
# again moves, before the edits free any wire.
proc fix_heavy_sram_outputs { factor } {
  set block [ord::get_db_block]
  set scale [expr {1.12 * $factor}]
  adjust_rc -cc_factor $scale -gndc_factor $scale
  write_spef $::env(RESULTS_DIR)/6_fix_heavy_slow.spef
  adjust_rc -cc_factor 1 -gndc_factor 1
  read_spef -corner slow $::env(RESULTS_DIR)/6_fix_heavy_slow.spef
  sta::with_output_to_variable report {
    report_check_types -max_capacitance -violators
  }
  read_spef -corner slow $::env(RESULTS_DIR)/6_fix_before_slow.spef
  set pins {}
  foreach line [split $report "\n"] {
    if { ![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name] } {
      continue
    }
    set iterm [$block findITerm $pin_name]
    if { $iterm == "NULL" || ![string match RM_IHPSG13_* [[[$iterm getInst] getMaster] getName]] ||
         ![$iterm isOutputSignal] || [lsearch -exact $pins $iterm] >= 0 } {
      continue
    }
    lappend pins $iterm
  }
  return $pins
}

# A delay cell in front of a macro pin goes to that pin. Put at the
# macro's origin, as ire_insert_before places it, the delay cells of top run
# r34 drove 115 to 320 um of wire to SRAM pins, at up to 1.42 ns of slew
# at sign-off against 0.60.
proc fix_hold_cells_to_pins { suffix } {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match *_$suffix [$inst getName]] } {
      continue
    }
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if { [$load getInst] != $inst && [[[$load getInst] getMaster] isBlock] } {
        lassign [$load getAvgXY] ok x y
        $inst setLocation [expr {round($x)}] [expr {round($y)}]
        incr moved
      }
    }
  }
  puts "ECO: $moved delay cells moved to the macro pins that they drive"
}

set heavy_outputs [fix_heavy_sram_outputs 1.2]

# Register clock pins near the clock slew limit (K)
# Sign-off holds them to 150 ps at the typical corner. A reset copy hung on
# a tree net 950 um from its buffer read 164 ps there (top run r39), and
# this stage sees only the slow and fast corners, whose slew is the higher,
# so a pin is judged against 0.15 ns at slow.
proc fix_slow_clock_pins { limit } {
  set block [ord::get_db_block]
  set groups {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] &&
           [get_property [get_pins [$iterm getName]] slew_max] >= $limit } {
        lappend loads $iterm
      }
    }
    if { $loads != {} } {
      lappend groups [list $net $loads]
    }
  }
  return $groups
}
set slow_clock_groups [fix_slow_clock_pins 0.15]

# Pass the finished top through when it meets sign-off's limits
# These figures are sign-off's, but for the port registers: sign-off times
# them without the late derate and from a mean 0.064 to 0.076 ns lower
# (top runs r30 and r32), so its 0.5 ns stands at about 0.44 ns here. An
# SRAM output must also meet its limit on wires 20% heavier: sign-off read
# 64.65 fF against 64 on an output that passed here (top run r39).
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
  routing [expr {[file size $routing_report] > 0}] \
  "SRAM outputs" [expr {$heavy_outputs != {}}] \
  "clock slew" [expr {$slow_clock_groups != {}}]] {
  if { $failed } {
    lappend misses $miss
  }
}
if { $misses == {} } {
  puts "ECO: the finished top meets setup, hold, slew, clock slew, capacitance with the SRAM outputs' margin and\
    port-register skew, and its routing is clean: written through unchanged"
  file copy -force $::env(RESULTS_DIR)/6_0_routed.odb $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}
puts "ECO: the finished top misses [join $misses {, }]: mended and routed again"

# Note each cell's master and each net, then open the layout for edits
ire_open_edits before

# Buffer the heavy SRAM outputs at their pins (C)
foreach iterm $heavy_outputs {
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  lassign [$iterm getAvgXY] ok x y
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  ire_buffer_loads $net $loads sg13g2_buf_4 [regsub -all {[^A-Za-z0-9_]} $pin_name _]_fix_buffer $x $y
  puts "ECO: $pin_name buffered at its pin"
}
puts "ECO: [llength $heavy_outputs] SRAM outputs buffered at their pins"
ire_new_net_loads

# Buffer the slow clock pins at their registers (K)
foreach group $slow_clock_groups {
  lassign $group net loads
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_fix_clock
  ire_buffer_loads $net $loads sg13g2_buf_8 $name [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
  puts "ECO: [llength $loads] registers of [$net getName] buffered for their clock slew"
}
puts "ECO: [llength $slow_clock_groups] clock nets buffered at their slow registers"
ire_new_net_loads

# Feed late port-register groups from higher up (P)
ire_late_groups $port_limit
ire_new_net_loads

# Buffer weak drivers within the setup margin (S)
ire_weak_drivers $setup_margin fix_drive
ire_new_net_loads

# Delay data pins within the hold margin (H)
ire_hold_cells $hold_margin fix_hold
fix_hold_cells_to_pins fix_hold
ire_new_net_loads
set ::ire_port_pins [ire_port_clock_pins]
ire_report 6_fix_after_edits

# Legalize the new cells alone, then route the whole top again on the same
# placement
ire_close_edits before 200 IRE_FIX_EDIT_ONLY 6_fix_edit.odb 6_fix 6_1_fill.odb
