# Late ECO on the finished top
#
# The ECO stage (eco.tcl) edits the top's clock tree and repairs its timing
# on extracted figures, then routes the whole top again. What it leaves is
# small: on top run r30, sign-off missed setup by 0.023 ns on one SRAM
# read-back path (an o21ai_1 bank select that drives 67 fF at 1.03 ns of
# slew), hold by 0.008 ns on one scan input (u_collector/res_valid) and the
# port-register skew by 0.014 ns (7 of 650 registers, at the ends of leaf
# groups whose level-3 buffers are fed through a stage that stands away
# from them). This stage mends such misses on a copy of the finished
# database, with every placed cell kept where it is:
#   P. a late group of port registers is taken earlier by feeding one
#      buffer above it from the net above its driver, where that net
#      passes near it;
#   S. a weak driver of a long wire on a path within the setup margin of
#      failing gets a buffer beside it;
#   H. a data pin within the hold margin of failing gets a delay cell in
#      front of it, where its setup slack allows;
# then it legalizes only the new cells around the rest, routes the top
# again on that placement (the routing step says why not only the touched
# nets), fills, and writes 6_1_fill.odb of its own flow variant. Its
# figures come from the kit's extraction rules scaled as sign-off scales
# them (eco.tcl, ire_extract).
# IRE_FIX_EDIT_ONLY=1 stops after the edits, to judge them before routing.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]

# The procedures that this stage shares with the ECO stage are taken from
# eco.tcl, whose own steps are not run here
set fh [open [file join [file dirname [info script]] eco.tcl]]
set chunk ""
foreach line [split [read $fh] "\n"] {
  if { $chunk == "" && ![string match "proc *" $line] } {
    continue
  }
  append chunk $line "\n"
  if { [info complete $chunk] } {
    uplevel #0 $chunk
    set chunk ""
  }
}
close $fh

# Margins on this stage's figures. Before routing, setup and hold as
# extracted here equal sign-off's (top run r30: -0.023 ns and -0.008 ns on
# both sides), but the whole top is routed again after the edits, and that
# moves them: on top run r31 (margins 0.05 and 0.03) the read-back paths
# came out 0.3 ns worse in these figures and sign-off read setup -0.051 ns
# on two read-back endpoints whose o21ai_1 selects were left alone, and
# hold -0.0003 ns at res_valid's scan input, +0.031 ns here before routing.
# So weak drivers are buffered on every path within the ECO stage's repair
# margin, 0.3 ns, and hold is kept to 0.06 ns. Sign-off
# times port-register arrivals without the late derate and its mean stood
# 0.076 ns below this script's divided by 1.05 (r30), so a register at
# 0.41 ns after the mean here stands about 0.47 ns after it there, against
# 0.5 allowed.
set ::ire_fix_setup_margin 0.3
set ::ire_fix_hold_margin 0.06
set ::ire_fix_port_limit 0.41
set ::ire_port_margin 0.39
# Slow-corner delay that a buffer's new input wire costs, per micron: a
# level-3 sg13g2_buf_16 with about 1 mm of leaf wire took 0.22 ns, of
# which about 0.1 ns is the cell (r30)
set ::ire_fix_wire_delay 0.0002

# clk_core registers with a port path in the functional mode, as sign-off
# counts them: scan_en held at 0 (test_mode is 0 in the flow's SDC)
proc ire_fix_port_pins {} {
  set_case_analysis 0 [get_ports scan_en]
  array set regs {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow] {
    set regs([get_full_name [get_property $path endpoint]]) 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow] {
    set regs([get_full_name [get_property $path startpoint]]) 1
  }
  set pins {}
  foreach name [array names regs] {
    set inst [sta::sta_to_db_inst [[get_pins $name] instance]]
    if { $inst == "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    set pin [get_pins [[$inst findITerm CLK] getName]]
    set clocks [get_property $pin clocks]
    if { $clocks != {} && [get_property [lindex $clocks 0] full_name] == "clk_core" } {
      lappend pins $pin
    }
  }
  unset_case_analysis [get_ports scan_en]
  return [lsort -unique $pins]
}

# Distance in microns from an instance's input pin to the nearest pin of a
# net, which the net's routing reaches already, and that pin's arrival
proc ire_fix_nearest { iterm net } {
  lassign [$iterm getAvgXY] ok x y
  set best 1e9
  set arrival 0.0
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] ok2 x2 y2
    set distance [expr {(abs($x - $x2) + abs($y - $y2)) / double($::ire_dbu)}]
    if { $ok2 && $other != $iterm && $distance < $best } {
      set best $distance
      set arrival [ire_late [get_pins [$other getName]]]
    }
  }
  return [list $best $arrival]
}

# Nets whose pins change, to be routed again
array set ::ire_fix_touched {}
proc ire_fix_touch { net } {
  if { $net != "NULL" } {
    set ::ire_fix_touched([$net getName]) 1
  }
}

set ::ire_port_pins [ire_fix_port_pins]
ire_extract 6_fix_before

array set before {}
array set ::ire_old_nets {}
foreach net [$block getNets] {
  set ::ire_old_nets([$net getName]) 1
}
foreach inst [$block getInsts] {
  set before([$inst getName]) 1
}
remove_fillers
set routing [expr {!([info exists ::env(IRE_FIX_EDIT_ONLY)] && $::env(IRE_FIX_EDIT_ONLY))}]

# P. Late port-register groups
# A leaf group whose latest port register stands past IRE_FIX_PORT_LIMIT
# after the mean climbs its tree: buffer B(k-1) below it can be fed from the
# input net of B(k), skipping that stage. The gain is B(k-1)'s input arrival
# less the arrival at the nearest pin of that net, less the new wire from
# that pin at IRE_FIX_WIRE_DELAY a micron. The first step from the leaf up that brings
# the group within the limit less 0.02 ns is taken, if the net above keeps
# the kit's fanout limit of 8, no port register below the buffer comes more
# than IRE_PORT_MARGIN before the mean, and every register below keeps
# 0.1 ns of setup on its inputs. On r30 the west groups' level-3 buffers
# took their input from a stage 270 um below them, which stood beside the
# level-2 buffer that feeds both.
set mean [ire_mean $::ire_port_pins]
array set groups {}
foreach pin $::ire_port_pins {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  lappend groups([$net getName]) [ire_late $pin]
}
array set port_set {}
foreach pin $::ire_port_pins {
  set port_set([get_full_name $pin]) 1
}
set order [lsort -real -decreasing -index 1 [lmap name [array names groups] {
  list $name [tcl::mathfunc::max {*}$groups($name)] }]]
array set handled {}
set refed 0
foreach entry $order {
  lassign $entry name latest
  if { $latest - $mean <= $::ire_fix_port_limit } {
    break
  }
  if { [info exists handled($name)] } {
    continue
  }
  set net [$block findNet $name]
  set steps [ire_up_nets $net]
  if { [llength $steps] < 2 } {
    puts [format "FIX: %s, port registers %.3f ns after the mean, has no buffer stage to skip; left" $name \
      [expr {$latest - $mean}]]
    continue
  }
  set need [expr {$latest - $mean - ($::ire_fix_port_limit - 0.02)}]
  set choice ""
  for { set k 1 } { $k < min(5, [llength $steps]) } { incr k } {
    lassign [lindex $steps [expr {$k - 1}]] below_net below_arrival below
    lassign [lindex $steps $k] above_net above_arrival skipped
    set input [$below findITerm A]
    lassign [ire_fix_nearest $input $above_net] distance tap_arrival
    set gain [expr {$below_arrival - $tap_arrival - $distance * $::ire_fix_wire_delay}]
    set empties [expr {[llength [ire_loads $below_net]] == 1}]
    set fanout [expr {[llength [ire_loads $above_net]] + ($empties ? 0 : 1)}]
    set pins [ire_subtree_registers [[$below findITerm X] getNet]]
    set ports [lmap pin $pins { expr {[info exists port_set([get_full_name $pin])] ? $pin : [continue]} }]
    set earliest [expr {$ports == {} ? $mean : [tcl::mathfunc::min {*}[lmap pin $ports { ire_late $pin }]]}]
    set cells [lmap pin $pins { get_cells -of_objects $pin }]
    set setup [ire_worst to max $cells]
    set ok [expr {$gain >= $need && $fanout <= 8 && $earliest - $gain >= $mean - $::ire_port_margin &&
      ($setup == "none" || $setup >= $gain + 0.1)}]
    puts [format "FIX: %s, step %d: %s from %s, %.0f um, gain %.3f for %.3f, fanout %d, earliest port %+.3f, setup %s: %s" \
      $name $k [$below getName] [$above_net getName] $distance $gain $need $fanout [expr {$earliest - $gain - $mean}] \
      $setup [expr {$ok ? "taken" : "no"}]]
    if { $ok } {
      set choice [list $below $above_net $below_net $pins]
      break
    }
  }
  if { $choice == "" } {
    continue
  }
  lassign $choice below above_net below_net pins
  set input [$below findITerm A]
  $input disconnect
  $input connect $above_net
  ire_fix_touch $above_net
  if { [ire_prune $below_net] == 0 } {
    ire_fix_touch $below_net
  }
  # Every leaf group below is handled by this step
  foreach pin $pins {
    set handled([[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getName]) 1
  }
  incr refed
}
puts "FIX: $refed clock buffers fed from the net above their driver"
ire_new_net_loads

# S. Weak drivers of long wires on paths within the setup margin, as in the
# ECO stage (2b): a cell whose output slew passes 0.45 ns at the slow corner
set drivers {}
foreach path [find_timing_paths -path_delay max -slack_max $::ire_fix_setup_margin -group_path_count 5000 \
  -endpoint_path_count 10 -unique_paths_to_endpoint -corner slow] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] != "output" || [get_property $pin is_port] ||
         [get_property $pin slew_max] < 0.45 } {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] isBlock] || [string match sg13g2_*df* [[$inst getMaster] getName]] } {
      continue
    }
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    if { [lsearch -exact $drivers $iterm] < 0 } {
      lappend drivers $iterm
    }
  }
}
foreach iterm $drivers {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_fix_drive
  $iterm disconnect
  set short [odb::dbNet_create $block ${name}_net]
  $iterm connect $short
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  ire_fix_touch $net
  puts [format "FIX: %s (%s) drives %s at %.3f ns of slew: buffered" [$inst getName] [[$inst getMaster] getName] \
    [$net getName] [get_property [get_pins [$iterm getName]] slew_max]]
}
puts "FIX: [llength $drivers] weak drivers buffered"
ire_new_net_loads

# H. Data pins within the hold margin at the fast corner: a delay cell in
# front of the pin, where the pin's setup slack at the slow corner keeps
# 0.5 ns. Ports are left to the port budgets.
# The paths are read before any edit: an edit frees them.
set candidates {}
foreach path [find_timing_paths -path_delay min -slack_max $::ire_fix_hold_margin -group_path_count 1000 \
  -endpoint_path_count 1 -corner fast] {
  set pin [get_property $path endpoint]
  if { [get_property $pin is_port] } {
    continue
  }
  lappend candidates [list $pin [get_property $path slack]]
}
set delayed 0
foreach candidate $candidates {
  lassign $candidate pin slack
  set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
  set setup [expr {$setup_paths == {} ? 10.0 : [get_property [lindex $setup_paths 0] slack]}]
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
  if { $iterm == "NULL" || $setup < 0.5 } {
    puts [format "FIX: hold %.3f ns at %s, setup %.3f ns: left" $slack [get_full_name $pin] $setup]
    continue
  }
  set net [$iterm getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]_fix_hold
  $iterm disconnect
  set out [odb::dbNet_create $block ${name}_net]
  $iterm connect $out
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] $name]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
  ire_fix_touch $net
  puts [format "FIX: hold %.3f ns at %s, setup %.3f ns: delay cell" $slack [get_full_name $pin] $setup]
  incr delayed
}
puts "FIX: $delayed delay cells on hold paths"
ire_new_net_loads
set ::ire_port_pins [ire_fix_port_pins]
ire_report 6_fix_after_edits

# Legalize the new cells alone, on the row and site grid, inside the fence
# of their neighbours (as the ECO stage does)
set new {}
set locked {}
foreach inst [$block getInsts] {
  if { [info exists before([$inst getName])] } {
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend new $inst
  }
}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_w [$site getWidth]
set row_h [$site getHeight]
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      ire_fix_touch $net
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if { [$other getInst] != $inst && $group != "NULL" && [$inst getGroup] == "NULL" } {
          $group addInst $inst
        }
      }
    }
  }
  lassign [$inst getLocation] x y
  set x [expr {[$core xMin] + round(($x - [$core xMin]) / double($site_w)) * $site_w}]
  set y [expr {[$core yMin] + round(($y - [$core yMin]) / double($row_h)) * $row_h}]
  set group [$inst getGroup]
  if { $group != "NULL" } {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set x [expr {max([$box xMin], min($x, [$box xMax] - [[$inst getMaster] getWidth]))}]
    set y [expr {max([$box yMin], min($y, [$box yMax] - $row_h))}]
  }
  $inst setLocation $x $y
}
set wanted {}
foreach inst $new {
  lappend wanted $inst [$inst getLocation]
}
detailed_placement -max_displacement 200
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach {inst location} $wanted {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  puts [format "FIX: %s (%s) placed %.1f um from where it was put" [$inst getName] [[$inst getMaster] getName] \
    [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::ire_dbu)}]]
}
check_placement
global_connect
puts "FIX: [llength $new] new cells, [array size ::ire_fix_touched] nets to route again"
if { !$routing } {
  orfs_write_db $::env(RESULTS_DIR)/6_fix_edit.odb
  exit
}

# Route the whole top again. Routing only the touched nets does not serve
# here: on the first attempt of this stage (on top run r30) the router could
# not read back wires that start a path with an extended point (DRT-1010,
# 2,217 nets at the SRAMs' and the die's edges), and with those wires taken
# off as well its first iteration routed every net again over the old wires
# and ended at 388,998 violations, 210,028 of them shorts on Metal3. So
# every signal and clock wire goes, and the top is routed as the ECO stage
# routes it (eco.tcl, step 4), on the same placement but for the new cells.
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file join [file dirname [info script]] fastroute.tcl]
set_global_routing_layer_adjustment Metal2-Metal3 0.20
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
pin_access
global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/6_fix_congestion.rpt
repair_antennas
set route_args [list -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -droute_end_iter 64 -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_fix_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
ire_extract 6_fix_after
