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

# Time the signed-off top on the parasitics that its late ECO extracted
# Extracting here would reorder every wire, which the router then cannot
# read back (DRT-1010), so the touched nets could not be routed alone.
read_spef -corner slow $::env(ECO_BEFORE_SPEF)_slow.spef
read_spef -corner fast $::env(ECO_BEFORE_SPEF)_fast.spef
ire_report 7_eco_before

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
  if { [llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]] } {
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

# Place each cone's cells at its register
# The mean of a cell's pins can fall in a fence or a macro's halo, since a
# cone joins ports at the north edge to registers across the east strip.
proc cone_cells_of { iterm } {
  set cells {}
  set pending [list [$iterm getNet]]
  array set seen {}
  while { $pending != {} } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set inst [$driver getInst]
    if { ![string match axi_errors_* [$inst getName]] || [info exists seen([$inst getName])] } {
      continue
    }
    set seen([$inst getName]) 1
    lappend cells $inst
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] && [$input getNet] != "NULL" } {
        lappend pending [$input getNet]
      }
    }
  }
  return $cells
}

set spots {}
foreach iterm $target_pins {
  lassign [[$iterm getInst] getLocation] x y
  set cells [cone_cells_of $iterm]
  foreach cell $cells {
    if { [$cell getPlacementStatus] ni {PLACED} } {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  lappend spots [list $x $y $cells]
  puts "ECO: [llength $cells] cells placed at [[$iterm getInst] getName]"
}
foreach cell $new_cells {
  if { [$cell getPlacementStatus] != "PLACED" } {
    utl::error FLW 74 "[$cell getName] is in no cone of a moved D pin."
  }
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
    # Read each slack before the next search, which frees the paths
    set hold_paths [find_timing_paths -to $pin -path_delay min -corner fast]
    set hold [expr {$hold_paths == {} ? 10.0 : [get_property [lindex $hold_paths 0] slack]}]
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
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

# Free sites next to each register
# The fill cells nearest to it are taken out until they free three times
# the width of the cells placed there, so that all other fill keeps its
# place.
set fills {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "CORE_SPACER" } {
    lassign [$inst getLocation] x y
    lappend fills [list $inst $x $y [[$inst getMaster] getWidth]]
  }
}
set fill_removed {}
foreach spot $spots {
  lassign $spot x y cells
  set needed 0
  foreach cell $cells {
    incr needed [expr {3 * [[$cell getMaster] getWidth]}]
  }
  set nearest [lsort -integer -index 0 [lmap fill $fills {
    lassign $fill inst fill_x fill_y width
    list [expr {abs($fill_x - $x) + abs($fill_y - $y)}] $inst $width
  }]]
  set freed 0
  foreach entry $nearest {
    if { $freed >= $needed } {
      break
    }
    lassign $entry distance inst width
    if { [lsearch -exact $fill_removed $inst] >= 0 } {
      continue
    }
    lappend fill_removed $inst
    incr freed $width
  }
}
set fill_names [lsort [lmap inst $fill_removed { $inst getName }]]
foreach inst $fill_removed {
  odb::dbInst_destroy $inst
}
puts "ECO: [llength $fill_names] fill cells taken out next to the registers"

# List what the ECO removes, for the sign-off's frozen exceptions
set out [open $::env(RESULTS_DIR)/7_eco_removed.txt w]
foreach name $removed {
  puts $out "cell [lindex $name 0] [string trim [lindex $name 1] ()]"
}
foreach name $fill_names {
  puts $out "fill $name"
}
close $out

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

# Route the touched nets alone, fill and connect
set ::ire_route_setup [file join [file dirname [info script]] route_setup.tcl]
set ::ire_route_threads $::env(NUM_CORES)
ire_route_touched $touched $::env(RESULTS_DIR)/7_eco_route
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Time the result on fresh parasitics
ire_extract 7_eco_after
puts "ECO: done in [expr {[clock seconds] - $start_time}] s"
