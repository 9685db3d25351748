# Top ECO procedures

set ::ire_flow_dir [file dirname [file normalize [info script]]]

# Extract the routed top as sign-off does and time it
# Sign-off takes the kit's extraction times 1.12 at the slow corner and
# times 0.88 at the fast one. adjust_rc scales by the new factor over the
# last one given in the session, and a new extraction keeps that last
# factor, so the scaling is set back to 1 once the files are written:
# without it a second extraction read 1.12/0.88 times the kit's capacitance
# at slow (top run r32).
proc ire_extract { name } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef $::env(RESULTS_DIR)/${name}_slow.spef
  adjust_rc -cc_factor 0.88 -gndc_factor 0.88
  write_spef $::env(RESULTS_DIR)/${name}_fast.spef
  adjust_rc -cc_factor 1 -gndc_factor 1
  read_spef -corner slow $::env(RESULTS_DIR)/${name}_slow.spef
  read_spef -corner fast $::env(RESULTS_DIR)/${name}_fast.spef
  ire_report $name
}

proc ire_report { name } {
  puts "ECO figures, $name:"
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 1 -digits 3
  report_checks -path_delay min -group_path_count 1 -digits 3
  if { [info exists ::ire_port_pins] } {
    lassign [ire_port_spread] mean earliest latest
    puts [format "port registers: %d at %.3f ns, from %+.3f to %+.3f about it" [llength $::ire_port_pins] $mean \
      $earliest $latest]
  }
}

# Mean arrival of the port registers, and their earliest and latest about it
proc ire_port_spread {} {
  set mean [ire_mean $::ire_port_pins]
  set arrivals [lmap pin $::ire_port_pins { ire_late $pin }]
  list $mean [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
}

# Clock pins of the clk_core registers that have a port path in the
# functional mode, as sign-off counts them: with scan_en free (the flow's
# SDC) every scan register starts a port path, 2,486 of them against
# sign-off's 650 (top run r29)
proc ire_port_clock_pins {} {
  set_case_analysis 0 [get_ports scan_en]
  array set registers {}
  foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow] {
    set registers([get_full_name [get_property $path endpoint]]) 1
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -corner slow] {
    set registers([get_full_name [get_property $path startpoint]]) 1
  }
  set pins {}
  foreach name [array names registers] {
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

# Worst slack of the paths that end at (to) or start from (from) a list of
# instances, or "none"
proc ire_worst { side delay insts } {
  set paths [find_timing_paths -$side $insts -path_delay $delay -group_path_count 1 -sort_by_slack]
  if { $paths == {} } {
    return none
  }
  return [get_property [lindex $paths 0] slack]
}

proc ire_late { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 40 "[get_full_name $pin] has no clock arrival."
  }
  return $arrival
}

proc ire_mean { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [ire_late $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Registers below a clock net, through buffers but not through gates
proc ire_subtree_registers { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match sg13g2_buf_* $master] } {
      set out [[$inst findITerm X] getNet]
      if { $out != "NULL" } {
        lappend pins {*}[ire_subtree_registers $out]
      }
    } elseif { [string match sg13g2_*df* $master] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# Sink pins of a clock buffer's output net
proc ire_sinks { inst } {
  set driver [$inst findITerm X]
  set pins {}
  foreach iterm [[$driver getNet] getITerms] {
    if { $iterm != $driver && [$iterm isInputSignal] } {
      lappend pins [get_pins [$iterm getName]]
    }
  }
  return $pins
}

# The delay chain that clock.tcl put ahead of a pin: stages NAME_delay_I,
# the last one next to the pin
proc ire_chain_name { iterm } {
  regsub -all {[^A-Za-z0-9_]} [$iterm getName] _
}

proc ire_chain { iterm } {
  set block [ord::get_db_block]
  set name [ire_chain_name $iterm]
  set stages {}
  while { [set stage [$block findInst ${name}_delay_[llength $stages]]] != "NULL" } {
    lappend stages $stage
  }
  return $stages
}

# Take the last stage of a pin's chain out
proc ire_chain_trim { iterm } {
  set stage [lindex [ire_chain $iterm] end]
  if { $stage == "" } {
    return 0
  }
  set out [[$stage findITerm X] getNet]
  if { $out != [$iterm getNet] || [llength [$out getITerms]] != 2 } {
    utl::error FLW 41 "[$stage getName] does not drive [$iterm getName] alone."
  }
  set in [[$stage findITerm A] getNet]
  $iterm disconnect
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $out
  $iterm connect $in
  return 1
}

# Add a stage at the pin's end of its chain
proc ire_chain_add { iterm } {
  set block [ord::get_db_block]
  set name [ire_chain_name $iterm]
  set index [llength [ire_chain $iterm]]
  set net [$iterm getNet]
  $iterm disconnect
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] ${name}_delay_$index]
  [$stage findITerm A] connect $net
  set out [odb::dbNet_create $block ${name}_delayed_$index]
  $out setSigType CLOCK
  [$stage findITerm X] connect $out
  $iterm connect $out
  lassign [[$iterm getInst] getLocation] x y
  $stage setLocation $x [expr {$y + ($index % 4 - 2) * round(3.78 * $::ire_dbu)}]
  $stage setPlacementStatus PLACED
}

# Set a chain longer or shorter by a number of stages
proc ire_chain_shift { iterm steps } {
  for { set i 0 } { $i < $steps } { incr i } {
    ire_chain_add $iterm
  }
  for { set i 0 } { $i < -$steps } { incr i } {
    if { ![ire_chain_trim $iterm] } {
      puts "ECO: the chain ahead of [$iterm getName] has no stage left"
      break
    }
  }
}

# A new buffer between a driver's net and a group of its loads, at a place
proc ire_buffer_loads { net loads master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType [$net getSigType]
  foreach load $loads {
    $load disconnect
    $load connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $out
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A new cell between a pin and the net that drove it, beside the pin's
# cell: NAME, on the new net NAME_net
proc ire_insert_before { iterm master name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  $iterm disconnect
  set out [odb::dbNet_create $block ${name}_net]
  $iterm connect $out
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$cell findITerm A] connect $net
  [$cell findITerm X] connect $out
  $cell setLocation {*}[[$iterm getInst] getLocation]
  $cell setPlacementStatus PLACED
}

# Nets that the ECO makes have no extracted wire, and a timer that reads
# none sees only their pins: on top run r29 a new SRAM output buffer drove
# 14 fF in these figures (a trial on run r28's draft) and 63 fF at
# sign-off. Each new net gets a wire capacitance for its pins' bounding box
# at the estimates' capacitance per micron (rc.tcl), for setup (max) as at
# the slow corner and for hold (min) as at the fast one. New pins on
# extracted nets stay unseen until the top is routed again.
proc ire_new_net_loads {} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [info exists ::ire_old_nets($name)] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] ok x y
      if { $ok } {
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $xs] < 2 } {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::ire_dbu)}]
    set pins [get_nets -quiet $name]
    if { $pins == {} } {
      continue
    }
    set_load -max [expr {$length * 1.73072E-04 * 1.12}] $pins
    set_load -min [expr {$length * 1.73072E-04 * 0.88}] $pins
    incr count
  }
  puts "ECO: wire loads set on $count new nets"
}

# Input pins on a net
proc ire_loads { net } {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# The nets above a clock net through buffers, each with its arrival at the
# buffer that it drives: {net arrival buffer} from the nearest up
proc ire_up_nets { net } {
  set up {}
  while { [set driver [$net getFirstOutput]] != "NULL" } {
    set inst [$driver getInst]
    if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set net [[$inst findITerm A] getNet]
    lappend up [list $net [ire_late [get_pins [[$inst findITerm A] getName]]] $inst]
  }
  return $up
}

# Take out the buffers above a net that has lost its last load
proc ire_prune { net } {
  set pruned 0
  while { [ire_loads $net] == {} && [set driver [$net getFirstOutput]] != "NULL" &&
          [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
    set inst [$driver getInst]
    set up [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $up
    incr pruned
  }
  return $pruned
}

# Distance in microns from an input pin to the nearest other pin of a net,
# which the net's routing reaches already, and that pin's arrival
proc ire_nearest_pin { iterm net } {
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

# Late port-register groups (rule P)
# A leaf group whose latest port register stands more than LIMIT after the
# mean climbs its tree: buffer B(k-1) below it can be fed from the input
# net of B(k), skipping that stage. The gain is B(k-1)'s input arrival less
# the arrival at the nearest pin of that net, less the new wire from that
# pin at IRE_WIRE_DELAY a micron. The first step from the leaf up that
# brings the group within LIMIT less 0.02 ns is taken, if the net above
# keeps the kit's fanout limit of 8, no port register below the buffer
# comes more than IRE_PORT_MARGIN before the mean, and every register
# below keeps 0.1 ns of setup on its inputs. On top run r30 the west
# groups' level-3 buffers took their input from a stage 270 um below them,
# which stood beside the level-2 buffer that feeds both.
proc ire_late_groups { limit } {
  set block [ord::get_db_block]
  set mean [ire_mean $::ire_port_pins]
  array set groups {}
  array set port_set {}
  foreach pin $::ire_port_pins {
    set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
    lappend groups([$net getName]) [ire_late $pin]
    set port_set([get_full_name $pin]) 1
  }
  set order [lsort -real -decreasing -index 1 [lmap name [array names groups] {
    list $name [tcl::mathfunc::max {*}$groups($name)] }]]
  array set handled {}
  set refed 0
  foreach entry $order {
    lassign $entry name latest
    if { $latest - $mean <= $limit } {
      break
    }
    if { [info exists handled($name)] } {
      continue
    }
    set steps [ire_up_nets [$block findNet $name]]
    if { [llength $steps] < 2 } {
      puts [format "ECO: %s, port registers %.3f ns after the mean, has no buffer stage to skip; left" $name \
        [expr {$latest - $mean}]]
      continue
    }
    set need [expr {$latest - $mean - ($limit - 0.02)}]
    set choice ""
    for { set k 1 } { $k < min(5, [llength $steps]) } { incr k } {
      lassign [lindex $steps [expr {$k - 1}]] below_net below_arrival below
      lassign [lindex $steps $k] above_net
      lassign [ire_nearest_pin [$below findITerm A] $above_net] distance tap_arrival
      set gain [expr {$below_arrival - $tap_arrival - $distance * $::ire_wire_delay}]
      set empties [expr {[llength [ire_loads $below_net]] == 1}]
      set fanout [expr {[llength [ire_loads $above_net]] + ($empties ? 0 : 1)}]
      set pins [ire_subtree_registers [[$below findITerm X] getNet]]
      set ports [lmap pin $pins { expr {[info exists port_set([get_full_name $pin])] ? $pin : [continue]} }]
      set earliest [expr {$ports == {} ? $mean : [tcl::mathfunc::min {*}[lmap pin $ports { ire_late $pin }]]}]
      set setup [ire_worst to max [lmap pin $pins { get_cells -of_objects $pin }]]
      set ok [expr {$gain >= $need && $fanout <= 8 && $earliest - $gain >= $mean - $::ire_port_margin &&
        ($setup == "none" || $setup >= $gain + 0.1)}]
      puts [format "ECO: %s, step %d: %s from %s, %.0f um, gain %.3f for %.3f, fanout %d, earliest port %+.3f, setup %s: %s" \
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
    ire_prune $below_net
    # Every leaf group below is handled by this step
    foreach pin $pins {
      set handled([[[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet] getName]) 1
    }
    incr refed
  }
  puts "ECO: $refed clock buffers fed from the net above their driver"
  return $refed
}

# Weak drivers of long wires (rule S)
# A cell whose output slew passes 0.45 ns at the slow corner on a path
# within MARGIN of failing setup drives a wire too long for it, and an
# sg13g2_buf_8 beside it takes the wire. Each bank's read-back select (an
# o21ai_1) drove 95 fF at 1.44 ns of slew (top run r24). The timing repair
# cannot add these on extracted parasitics (RSZ-0075). Up to ten paths to
# an endpoint count, as each read-back register takes eight SRAMs.
proc ire_weak_drivers { margin suffix } {
  set drivers {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 10 \
    -unique_paths_to_endpoint -corner slow] {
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
        lappend drivers $iterm [get_property $pin slew_max]
      }
    }
  }
  set block [ord::get_db_block]
  foreach {iterm slew} $drivers {
    set net [$iterm getNet]
    set inst [$iterm getInst]
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_$suffix
    # The long wire keeps its net, now driven by the buffer
    $iterm disconnect
    set short [odb::dbNet_create $block ${name}_net]
    $iterm connect $short
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    [$buffer findITerm A] connect $short
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "ECO: %s (%s) drove %s at %.3f ns of slew: buffered" [$inst getName] [[$inst getMaster] getName] \
      [$net getName] $slew]
  }
  set count [expr {[llength $drivers] / 2}]
  puts "ECO: $count weak drivers buffered"
  return $count
}

# Data pins near the hold limit (rule H)
# A data pin within MARGIN of failing hold at the fast corner gets a delay
# cell in front of it, where its setup slack at the slow corner keeps
# 0.5 ns. Ports are left to the port budgets. The paths are all read
# before the first edit, since an edit frees them.
proc ire_hold_cells { margin suffix } {
  set candidates {}
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 \
    -corner fast] {
    set pin [get_property $path endpoint]
    if { ![get_property $pin is_port] } {
      lappend candidates [list $pin [get_property $path slack]]
    }
  }
  set delayed 0
  foreach candidate $candidates {
    lassign $candidate pin slack
    set setup_paths [find_timing_paths -to $pin -path_delay max -corner slow]
    set setup [expr {$setup_paths == {} ? 10.0 : [get_property [lindex $setup_paths 0] slack]}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set iterm [expr {$inst == "NULL" ? "NULL" : [$inst findITerm [get_property $pin lib_pin_name]]}]
    if { $iterm == "NULL" || $setup < 0.5 } {
      puts [format "ECO: hold %.3f ns at %s, setup %.3f ns: left" $slack [get_full_name $pin] $setup]
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [get_full_name $pin] _]_$suffix
    ire_insert_before $iterm sg13g2_dlygate4sd1_1 $name
    puts [format "ECO: hold %.3f ns at %s, setup %.3f ns: delay cell" $slack [get_full_name $pin] $setup]
    incr delayed
  }
  puts "ECO: $delayed delay cells on hold paths"
  return $delayed
}

# Note each cell's master in the array BEFORE_NAME and each net, which
# ire_legalize and ire_new_net_loads tell the edits by, and take the
# fillers out
proc ire_open_edits { before_name } {
  upvar 1 $before_name before
  set block [ord::get_db_block]
  array set ::ire_old_nets {}
  foreach net [$block getNets] {
    set ::ire_old_nets([$net getName]) 1
  }
  foreach inst [$block getInsts] {
    set before([$inst getName]) [[$inst getMaster] getName]
  }
  remove_fillers
}

# Legalize the new and resized cells around the rest, which keep their
# place. BEFORE names each cell that was there before the edits with its
# master.
# New cells join the fence of the cells that they drive, or else of their
# driver: outside it, the legalizer moved a clock leaf buffer 166 um from
# its registers and a hold buffer 205 um (first trial on top run r24). Each
# one is put on the row and site grid inside its fence first: left off the
# grid or outside its fence, the legalizer moved fenced cells 320 to
# 435 um, three clock leaf buffers and two hold cells beside the code_valid
# port, whose wires then cost 0.7 ns of setup (top run r28). On the grid
# they stay within a few sites.
proc ire_legalize { before_name max_displacement } {
  upvar 1 $before_name before
  set block [ord::get_db_block]
  set unchanged {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [info exists before($name)] && $before($name) == [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend unchanged $inst
    }
  }

  # Join the fences
  set joined 0
  foreach inst [$block getInsts] {
    if { [info exists before([$inst getName])] || [$inst getGroup] != "NULL" } {
      continue
    }
    set group "NULL"
    foreach side {output input} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net getSigType] in {POWER GROUND} ||
             ($side == "output" && ![$iterm isOutputSignal]) || ($side == "input" && ![$iterm isInputSignal]) } {
          continue
        }
        foreach other [$net getITerms] {
          if { [$other getInst] != $inst && [[$other getInst] getGroup] != "NULL" } {
            set group [[$other getInst] getGroup]
            break
          }
        }
        if { $group != "NULL" } {
          break
        }
      }
      if { $group != "NULL" } {
        break
      }
    }
    if { $group != "NULL" } {
      $group addInst $inst
      incr joined
    }
  }
  puts "ECO: $joined new cells joined their neighbours' fences"

  # Put each one on the grid inside its fence
  array set wanted {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" } {
      set wanted([$inst getName]) [$inst getLocation]
    }
  }
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_w [$site getWidth]
  set row_h [$site getHeight]
  foreach name [array names wanted] {
    set inst [$block findInst $name]
    lassign $wanted($name) x y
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

  # Legalize, then report the long moves
  detailed_placement -max_displacement $max_displacement
  foreach inst $unchanged {
    $inst setPlacementStatus PLACED
  }
  foreach name [array names wanted] {
    set inst [$block findInst $name]
    lassign $wanted($name) x0 y0
    lassign [$inst getLocation] x1 y1
    set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($::ire_dbu)}]
    if { $moved > 20 } {
      puts [format "ECO: %s (%s) legalized %.1f um from where it was put" $name [[$inst getMaster] getName] $moved]
    }
  }
  check_placement
  global_connect
  puts "ECO: [array size wanted] cells legalized, [llength $unchanged] kept in place"
}

# Route the whole top again, as the route stage does: its layer reserves,
# then the antenna rounds of its detailed routing. Reports go to
# NAME_drc.rpt, NAME_antennas.log and NAME_congestion.rpt.
# Routing only the nets that an edit touched does not serve: on the first
# attempt of the late ECO (on top run r30) the router could not read back
# wires that start a path with an extended point (DRT-1010, 2,217 nets at
# the SRAMs' and the die's edges), and with those wires taken off as well
# its first iteration routed every net again over the old wires and ended
# at 388,998 violations, 210,028 of them shorts on Metal3. Incremental
# routing of the top had begun at 270,000 violations and stopped on
# macro-pin patches (top run r23).
proc ire_route_all { name } {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  uplevel #0 [list source [file join $::ire_flow_dir fastroute.tcl]]
  set_global_routing_layer_adjustment Metal2-Metal3 0.20
  set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
  pin_access
  global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/${name}_congestion.rpt
  repair_antennas
  # The route stage's draft setting does not apply here
  set iterations [expr {[info exists ::env(IRE_ECO_ROUTE_END_ITERATION)] ? $::env(IRE_ECO_ROUTE_END_ITERATION) : 64}]
  set route_args [list -output_drc $::env(REPORTS_DIR)/${name}_drc.rpt -droute_end_iter $iterations -verbose 1 \
    -drc_report_iter_step 5]
  detailed_route {*}$route_args
  set rounds 0
  while { [check_antennas] && $rounds < 5 } {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/${name}_antennas.log
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}

# Legalize the edits with every other cell kept in place, then route the
# whole top again and write ROUTED_DB, unless EDIT_VARIABLE is set to 1:
# that stops after the edits and writes EDIT_DB, to judge them before a
# routing run is spent on them. Reports take the name STEM.
proc ire_close_edits { before_name max_displacement edit_variable edit_db stem routed_db } {
  upvar 1 $before_name before
  ire_legalize before $max_displacement
  if { [info exists ::env($edit_variable)] && $::env($edit_variable) } {
    orfs_write_db $::env(RESULTS_DIR)/$edit_db
    exit
  }
  ire_route_all $stem

  # Write the database, then report on fresh parasitics
  # Extraction drops the router's patch wires, so it comes after the write.
  orfs_write_db $::env(RESULTS_DIR)/$routed_db
  ire_extract ${stem}_after
}
