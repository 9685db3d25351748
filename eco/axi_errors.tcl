# Release 1.1 ECO on the signed-off top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]
source $::env(IRE_FLOW_DIR)/eco_procs.tcl
source [file join [file dirname [info script]] route.tcl]
set start_time [clock seconds]

# Time the signed-off top as sign-off extracts it
ire_extract 7_eco_before

# Read the cones of the patched synthesis
source $::env(ECO_CONE)
puts "ECO: [llength $cone_targets] registers, [llength $cone_gates] gates and [llength $cone_leaves] leaves to copy"

# Note every net's pins, to find the nets that the edits touch
proc net_pins { net } {
  join [lsort [lmap iterm [$net getITerms] { $iterm getName }]] " "
}

array set pins_before {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    set pins_before([$net getName]) [net_pins $net]
  }
}
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [[$inst getMaster] getName]
}
array set ::ire_old_nets {}
foreach net [$block getNets] {
  set ::ire_old_nets([$net getName]) 1
}

# Find the leaves in the layout
# A port leaf takes the output of the port's input buffer, as the gates
# that it replaces do.
proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    utl::error FLW 70 "Port $name is not in the layout."
  }
  set net [$bterm getNet]
  set loads [ire_loads $net]
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]] } {
    set net [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

array set leaf_net {}
array set leaf_tie {}
foreach leaf $cone_leaves {
  lassign $leaf label kind name pin
  switch $kind {
    inst {
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 71 "Register $name of the patched synthesis is not in the layout."
      }
      set iterm [$inst findITerm $pin]
      if { $iterm == "NULL" || [$iterm getNet] == "NULL" } {
        utl::error FLW 72 "$name/$pin drives no net in the layout."
      }
      set leaf_net($label) [$iterm getNet]
    }
    port {
      set leaf_net($label) [port_net $name]
    }
    tie {
      set leaf_tie($label) [list $name $pin]
    }
  }
  if { $kind != "tie" } {
    puts "ECO: leaf $kind $name $pin is net [$leaf_net($label) getName]"
  }
}

# Copy the gates
set new_cells {}
array set new_net {}
proc cone_net { label } {
  global leaf_net new_net
  if { [info exists leaf_net($label)] } {
    return $leaf_net($label)
  }
  if { ![info exists new_net($label)] } {
    set block [ord::get_db_block]
    set new_net($label) [odb::dbNet_create $block axi_errors_net_[array size new_net]]
  }
  return $new_net($label)
}

set index 0
foreach gate $cone_gates {
  lassign $gate label master pins
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] axi_errors_cell_$index]
  incr index
  lappend new_cells $cell
  foreach {pin label} $pins {
    if { [info exists leaf_tie($label)] } {
      lassign $leaf_tie($label) tie_master tie_pin
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] axi_errors_tie_$index]
      lappend new_cells $tie
      set net [odb::dbNet_create $block axi_errors_tie_net_$index]
      [$tie findITerm $tie_pin] connect $net
      incr index
    } else {
      set net [cone_net $label]
    }
    [$cell findITerm $pin] connect $net
  }
}

# Move the D pins to the new cones
set old_nets {}
set target_pins {}
foreach target $cone_targets {
  lassign $target name pin label
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 73 "Register $name of the patched synthesis is not in the layout."
  }
  set iterm [$inst findITerm $pin]
  lappend old_nets [$iterm getNet]
  lappend target_pins $iterm
  $iterm disconnect
  $iterm connect [cone_net $label]
  puts "ECO: $name/$pin now on net [[cone_net $label] getName], was [[lindex $old_nets end] getName]"
}

# Remove the old cones' cells that drive nothing now
# Only the fan-in of the moved D pins is swept, so the clock trees' dummy
# loads and other cells without loads stay.
set removed {}
set pending $old_nets
while { $pending != {} } {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  if { [ire_loads $net] != {} || [$net getBTerms] != {} } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver != "NULL" } {
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [$master isBlock] || [$master isSequential] } {
      continue
    }
    foreach other [$inst getITerms] {
      if { [$other isInputSignal] && [$other getNet] != "NULL" && [[$other getNet] getSigType] ni {POWER GROUND} } {
        lappend pending [$other getNet]
      }
    }
    lappend removed "[$inst getName] ([$master getName])"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
puts "ECO: [llength $removed] cells of the old cones removed"
foreach name $removed {
  puts "  removed $name"
}

# Place each new cell at the mean of the pins that it connects to
proc place_new_cell { cell } {
  set xs {}
  set ys {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if { $inst != $cell && [$inst getPlacementStatus] in {PLACED LOCKED FIRM} } {
        lassign [$other getAvgXY] ok x y
        if { $ok } {
          lappend xs $x
          lappend ys $y
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if { $xs == {} } {
    return 0
  }
  set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}]
  set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return 1
}

# Cells next to placed pins first, then the ones between new cells
set unplaced $new_cells
for { set round 0 } { $unplaced != {} && $round < 10 } { incr round } {
  set left {}
  foreach cell $unplaced {
    if { ![place_new_cell $cell] } {
      lappend left $cell
    }
  }
  set unplaced $left
}
if { $unplaced != {} } {
  utl::error FLW 74 "[llength $unplaced] new cells connect to nothing placed."
}

# Time the new cones on estimated wires
ire_new_net_loads
foreach iterm $target_pins {
  set pin [get_pins [$iterm getName]]
  set setup [ire_worst to max [get_cells -of_objects $pin]]
  report_checks -to $pin -path_delay max -corner slow -digits 3 -format full_clock_expanded
  report_checks -to $pin -path_delay min -corner fast -digits 3 -format full_clock_expanded
}

# Delay the new cones' hold paths
# A D pin within the margin of failing hold at the fast corner gets a delay
# cell in front of it, as long as the setup slack at the slow corner keeps
# 1 ns.
set hold_margin 0.10
set delay_index 0
foreach iterm $target_pins {
  for { set stage 0 } { $stage < 6 } { incr stage } {
    set pin [get_pins [$iterm getName]]
    set hold_paths [find_timing_paths -to $pin -path_delay min -corner fast]
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    set hold [expr {$hold_paths == {} ? 10.0 : [get_property [lindex $hold_paths 0] slack]}]
    set setup [expr {$setup_paths == {} ? 10.0 : [get_property [lindex $setup_paths 0] slack]}]
    puts [format "ECO: %s hold %.3f ns, setup %.3f ns" [$iterm getName] $hold $setup]
    if { $hold >= $hold_margin || $setup < 1.0 } {
      break
    }
    set name axi_errors_delay_$delay_index
    incr delay_index
    ire_insert_before $iterm sg13g2_dlygate4sd3_1 $name
    lappend new_cells [$block findInst $name]
    ire_new_net_loads
  }
}

# Free sites around the new cells
# Only the fill cells where a new cell goes are taken out, so that all
# other fill keeps its place.
set window [expr {round(15 * $::ire_dbu)}]
set spots [lmap cell $new_cells { $cell getLocation }]
set fill_removed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "CORE_SPACER" } {
    continue
  }
  set bbox [$inst getBBox]
  foreach spot $spots {
    lassign $spot x y
    if { [$bbox xMax] > $x - $window && [$bbox xMin] < $x + $window &&
         [$bbox yMax] > $y - $window && [$bbox yMin] < $y + $window } {
      odb::dbInst_destroy $inst
      incr fill_removed
      break
    }
  }
}
puts "ECO: $fill_removed fill cells taken out around the new cells"

# Legalize the new cells around every other cell
ire_legalize before 200
ire_new_net_loads
ire_report 7_eco_placed

# List the nets whose pins changed
set touched {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$net getName]
  if { ![info exists pins_before($name)] || $pins_before($name) != [net_pins $net] } {
    lappend touched $name
  }
}
puts "ECO: [llength $touched] nets touched: [join $touched {, }]"
set out [open $::env(RESULTS_DIR)/7_eco_touched.txt w]
puts $out [join $touched "\n"]
close $out

# Write the edited database, or stop there when asked
orfs_write_db $::env(RESULTS_DIR)/7_eco_edit.odb
if { [info exists ::env(IRE_ECO_EDIT_ONLY)] && $::env(IRE_ECO_EDIT_ONLY) } {
  exit
}

# Route the touched nets, fill and connect
eco_route_touched $touched 7_eco
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the result on fresh parasitics
ire_extract 7_eco_after
puts "ECO: done in [expr {[clock seconds] - $start_time}] s"
