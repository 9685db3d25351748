# Top timing ECO on the routed database
#
# Sign-off extracts the routed top with the kit's rules and takes their
# capacitance times 1.12 at the slow corner and times 0.88 at the fast one.
# The flow's estimates are scaled the same way (rc.tcl), but not every wire
# comes out as estimated, so the routed top is extracted here as sign-off
# does: on top run r23 this gave sign-off's setup (-0.593 ns), hold
# (-0.123 ns) and slew count (126) exactly. A top that meets them is left
# as routed. Else, on those figures:
#   1. the clock branches are corrected: SRAM branches back to their lead,
#      the read-back subtree within the port-register skew, gated subtrees
#      whose registers miss setup delayed where their own paths allow it,
#      and leaf nets whose wire makes the slew buffered at their loads;
#   2. hold delay cells that the read-back output paths no longer need are
#      taken out, and SRAM outputs over their capacitance limit buffered;
#   3. repair_design and timing repair (by sizing; rebuffering fails on
#      extracted parasitics) run;
#   4. the new and resized cells are legalized around the rest, and the
#      whole top is routed again: incremental routing of the top began at
#      270,000 violations and stopped on macro-pin patches (DRT-1010, top
#      run r23).
# IRE_ECO_EDIT_ONLY=1 stops after step 3 and writes 5_eco_edit.odb, to judge
# the edits on the extracted figures before a routing run is spent on them.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]

# Slow-corner delay of one sg13g2_buf_8 stage in a delay chain, with the
# late derate
set ::ire_stage_delay 0.105
set ::ire_sram_lead 0.25
# Port registers may stand this far after their mean in this script's
# figures, the read-back registers (1c) and leaf groups (1f) alike: sign-off
# allows 0.5 ns with macros, timed without the late derate, and on top run
# r29 its mean stood 0.075 ns below this script's divided by 1.05, so 0.39
# here is about 0.45 ns there
set ::ire_port_margin 0.39

# adjust_rc scales by the new factor over the last one given in the
# session, and a new extraction keeps that last factor, so the scaling is
# set back to 1 once the files are written: without it a second extraction
# read 1.12/0.88 times the kit's capacitance at slow (top run r32).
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
    set mean [ire_mean $::ire_port_pins]
    set latest [tcl::mathfunc::max {*}[lmap pin $::ire_port_pins { ire_late $pin }]]
    set earliest [tcl::mathfunc::min {*}[lmap pin $::ire_port_pins { ire_late $pin }]]
    puts [format "port registers: %d at %.3f ns, from %+.3f to %+.3f about it" [llength $::ire_port_pins] $mean \
      [expr {$earliest - $mean}] [expr {$latest - $mean}]]
  }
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

# Nets that the ECO makes have no extracted wire, and a timer that reads
# none sees only their pins: on top run r29 a new SRAM output buffer drove
# 14 fF in these figures (a trial on run r28's draft) and 63 fF at
# sign-off. Each new net gets a wire load for its pins' bounding box at the
# estimates' capacitance per micron (rc.tcl), for setup (max) as at the slow
# corner and for hold (min) as at the fast one.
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
    set_load -max -wire_load [expr {$length * 1.73072E-04 * 1.12}] $pins
    set_load -min -wire_load [expr {$length * 1.73072E-04 * 0.88}] $pins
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

ire_extract 5_eco_before

# Leave a routed top that already meets sign-off's slack and electrical
# limits as it is, if the router left it clean: the repair below costs a
# whole new routing. The route stage's own detailed routing may be a draft
# (DETAILED_ROUTE_END_ITERATION in config.mk), whose report then lists the
# shorts that it left; a draft is always routed again.
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if { ![file exists $drc_report] } {
  utl::error FLW 42 "$drc_report is missing: the route stage's result is unknown."
}
set routed_clean [expr {[file size $drc_report] == 0}]
puts "ECO: the route stage's detailed routing [expr {$routed_clean ? {is clean} : {left violations}}]"
set clean [expr {$routed_clean && [sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 &&
  [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
if { $clean } {
  puts "ECO: the routed top meets setup, hold, slew and capacitance on extracted parasitics; left as routed"
  exit
}

# Note each cell's place and master, to find what the repair changes
array set before {}
array set ::ire_old_nets {}
foreach net [$block getNets] {
  set ::ire_old_nets([$net getName]) 1
}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
remove_fillers

# 1a. SRAM branches
# clock.tcl set each SRAM branch IRE_SRAM_LEAD ahead of the top's registers
# on estimated wires. Routed, the east branch came 0.4 ns later than the
# west one (top run r24), which took that time from the read-back path and
# left the east SRAMs' write data short of hold.
set register_pins {}
foreach name {clk_register_root clk_readback_root} {
  lappend register_pins {*}[ire_subtree_registers [[[$block findInst $name] findITerm X] getNet]]
}
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] &&
       [[$inst findITerm GCLK] getNet] != "NULL" &&
       [get_property [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0] full_name] == "clk_core" } {
    lappend register_pins {*}[ire_subtree_registers [[$inst findITerm GCLK] getNet]]
  }
}
set core_mean [ire_mean $register_pins]
# Each SRAM branch's last buffer drives its SRAM clock pins and their
# wire, 213 fF: as an sg13g2_buf_8 (trunk.tcl) its pins saw 0.26 ns of slew
# at the slow corner (top run r29), which costs the read path 0.07 ns of the SRAM's
# clock-to-output (its Liberty table). The larger buffer goes in first, so
# that the branch is then timed with it.
foreach name {clk_sram_west_buffer clk_sram_east_buffer} {
  set inst [$block findInst $name]
  if { [[$inst getMaster] getName] != "sg13g2_buf_16" } {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "ECO: $name sized up to sg13g2_buf_16"
  }
}
foreach name {clk_sram_west_buffer clk_sram_east_buffer clk_tile_west_buffer clk_tile_east_buffer} {
  set inst [$block findInst $name]
  set mean [ire_mean [ire_sinks $inst]]
  if { [string match clk_sram_* $name] } {
    set steps [expr {round(($core_mean - $::ire_sram_lead - $mean) / $::ire_stage_delay)}]
    ire_chain_shift [$inst findITerm A] $steps
    puts [format "ECO: %s sinks at %.3f ns for %.3f (registers %.3f): %+d stages" $name $mean \
      [expr {$core_mean - $::ire_sram_lead}] $core_mean $steps]
  } else {
    puts [format "ECO: %s sinks at %.3f ns (registers %.3f), left as built" $name $mean $core_mean]
  }
}

# 1b. Gated subtrees whose registers miss setup
# Such a subtree is delayed by whole stages while its registers' own paths
# keep 0.25 ns of setup, and its inputs' hold misses by no more than
# 0.1 ns at the fast corner, where a stage takes about half as long: hold
# repair below mends those by delay cells on the short paths.
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] || [[$inst findITerm GCLK] getNet] == "NULL" } {
    continue
  }
  set cells [lmap pin [ire_subtree_registers [[$inst findITerm GCLK] getNet]] { get_cells -of_objects $pin }]
  if { $cells == {} } {
    continue
  }
  set in [ire_worst to max $cells]
  if { $in == "none" || $in >= 0 } {
    continue
  }
  set out [ire_worst from max $cells]
  set hold [ire_worst to min $cells]
  set room [expr {min($out == "none" ? 10 : $out - 0.25, $hold == "none" ? 10 : 2 * ($hold + 0.1))}]
  set steps [expr {int(min(ceil((0.08 - $in) / $::ire_stage_delay), floor($room / $::ire_stage_delay)))}]
  if { $steps > 0 && $steps * $::ire_stage_delay <= $room } {
    ire_chain_shift [$inst findITerm CLK] $steps
  } else {
    set steps 0
  }
  puts [format "ECO: gate %s, setup in %.3f out %s, hold in %s: %+d stages" [$inst getName] $in $out $hold $steps]
}

# 1c. The read-back subtree within the port-register skew
# Port registers are taken in the functional mode, as sign-off takes them:
# with scan_en free (the flow's SDC) every scan register starts a port path (2,486 of them
# against sign-off's 650 on top run r29, whose mean then stood 0.16 ns
# later than sign-off's).
set_case_analysis 0 [get_ports scan_en]
array set port_regs {}
set port_pins {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -corner slow] {
  lappend port_pins [get_property $path endpoint]
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
  -endpoint_path_count 1 -corner slow] {
  lappend port_pins [get_property $path startpoint]
}
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { $inst != "NULL" && [string match sg13g2_*df* [[$inst getMaster] getName]] } {
    set port_regs([$inst getName]) $inst
  }
}
set port_clock_pins {}
foreach {name inst} [array get port_regs] {
  set pin [get_pins [[$inst findITerm CLK] getName]]
  if { [get_property [lindex [get_property $pin clocks] 0] full_name] == "clk_core" } {
    lappend port_clock_pins $pin
  }
}
unset_case_analysis [get_ports scan_en]
set ::ire_port_pins $port_clock_pins
set readback [$block findInst clk_readback_root]
set readback_pins [ire_subtree_registers [[$readback findITerm X] getNet]]
set port_mean [ire_mean $port_clock_pins]
set readback_mean [ire_mean $readback_pins]
set steps [expr {-int(ceil(($readback_mean - $port_mean - $::ire_port_margin) / $::ire_stage_delay))}]
if { $steps < 0 } {
  ire_chain_shift [$readback findITerm A] $steps
} else {
  set steps 0
}
puts [format "ECO: read-back registers at %.3f ns, %d clk_core port registers at %.3f: %+d stages" \
  $readback_mean [llength $port_clock_pins] $port_mean $steps]

# 1f. Leaf nets of port registers later than the port-register skew allows
# On the draft of top run r28, 68 clk_core port registers stood over
# 0.35 ns after the port registers' mean: the 32 read-back registers (1c)
# and the rest at the ends of leaf wires from register-tree buffers 300 to
# 650 um away. The leaf buffer of a group past IRE_PORT_MARGIN takes its
# input from a higher net of its tree, through buffers only: the first
# whose gain brings the group within the margin less 0.1 ns, keeps its earliest port register within
# the margin before the mean, and leaves that net's fanout within the
# kit's limit of 8. Buffers that are left with no load go. Moving single
# registers up instead (run r29) put 23 loads on two level-3 buffers and
# broke the clock slew and fanout limits.
array set late_nets {}
foreach pin $port_clock_pins {
  set arrival [ire_late $pin]
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  lappend late_nets([$net getName]) $arrival
}
set climbed 0
set pruned 0
foreach name [lsort [array names late_nets]] {
  set latest [tcl::mathfunc::max {*}$late_nets($name)]
  set earliest [tcl::mathfunc::min {*}$late_nets($name)]
  if { $latest - $port_mean <= $::ire_port_margin } {
    continue
  }
  set net [$block findNet $name]
  set leaf [$net getFirstOutput]
  if { $leaf == "NULL" || ![string match sg13g2_buf_* [[[$leaf getInst] getMaster] getName]] } {
    puts [format "ECO: %s, port registers up to %.3f ns after the mean, has no leaf buffer; left" $name \
      [expr {$latest - $port_mean}]]
    continue
  }
  set input [[$leaf getInst] findITerm A]
  set from [$input getNet]
  set base [ire_late [get_pins [$input getName]]]
  # Whether the nets passed so far lose their last load with the buffer
  set empties [expr {[llength [ire_loads $from]] == 1}]
  set choice ""
  foreach step [ire_up_nets $from] {
    lassign $step up arrival
    set gain [expr {$base - $arrival}]
    if { $earliest - $gain - $port_mean < -$::ire_port_margin } {
      break
    }
    set fanout [expr {[llength [ire_loads $up]] + ($empties ? 0 : 1)}]
    if { $latest - $gain - $port_mean <= $::ire_port_margin - 0.1 && $fanout <= 8 } {
      set choice $up
      break
    }
    set empties [expr {$empties && [llength [ire_loads $up]] == 1}]
  }
  if { $choice == "" } {
    puts [format "ECO: %s, port registers up to %.3f ns after the mean, has no net above within the limits; left" \
      $name [expr {$latest - $port_mean}]]
    continue
  }
  $input disconnect
  $input connect $choice
  incr pruned [ire_prune $from]
  puts [format "ECO: %s (port registers %.3f to %.3f ns after the mean) fed from %s, %.3f ns earlier" $name \
    [expr {$earliest - $port_mean}] [expr {$latest - $port_mean}] [$choice getName] $gain]
  incr climbed
}
puts "ECO: $climbed leaf buffers fed from higher nets, $pruned buffers left without a load taken out"

# 1e. The core reset synchronizer's last stage clocked early
# Its output reaches every register's reset pin across the die through
# about 4 ns of tree, and on the flat design the recovery check inside
# tile 0 missed by 0.46 ns (top run r24, tile run t13), 0.32 ns more than
# the tile's timing view shows. Its only data input is the synchronizer's
# first stage, with about 6.8 ns to spare. So its clock pin moves up its
# tree to the first net that arrives at least 0.45 ns earlier.
foreach sync [$block getInsts] {
  if { ![string match {u_core_reset/stage2_n*} [$sync getName]] } {
    continue
  }
  set clk [$sync findITerm CLK]
  set arrival [ire_late [get_pins [$clk getName]]]
  set choice ""
  foreach step [ire_up_nets [$clk getNet]] {
    lassign $step net earlier
    if { $arrival - $earlier >= 0.45 } {
      set choice $net
      break
    }
  }
  if { $choice == "" } {
    utl::error FLW 42 "No clock net 0.45 ns ahead of [$clk getName]."
  }
  $clk disconnect
  $clk connect $choice
  puts [format "ECO: %s clocked from %s, %.3f ns for %.3f" [$sync getName] [$choice getName] $earlier $arrival]
}

# 1d. Clock leaf nets whose wire makes the register pins' slew: a buffer at
# the loads' centre. Sign-off holds clock pins to 150 ps at the typical
# corner; six bank registers at the end of one long leaf wire had 173 ps
# (top run r24).
set leaf_buffers 0
set moved_leaves 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads {}
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
      set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
  }
  if { $driver == "" || $loads == {} } {
    continue
  }
  set sx 0
  set sy 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  # A buffer far from the registers of a leaf net moves among them: on top
  # run r28 four register-tree buffers in the SRAM band drove six registers
  # each in the west strip, 400 to 700 um away, at up to 157 ps at typ. A
  # new buffer in front of the registers (run r29) added its own delay and
  # took them 0.12 ns later, past the port-register skew; a new buffer in
  # the old one's place, fed from its input, keeps the tree's depth.
  lassign [[$driver getInst] getLocation] dx dy
  set distance [expr {(abs($sx / [llength $loads] - $dx) + abs($sy / [llength $loads] - $dy)) / double($::ire_dbu)}]
  set own [get_property [get_pins [$driver getName]] slew_max]
  # Antenna diodes that protected the long wire, and the tree builder's
  # dummy loads (inverters that drive nothing), don't count as loads
  set diodes {}
  foreach iterm [ire_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master == "sg13g2_antennanp" ||
         ([string match sg13g2_inv_* $master] && [[$inst findITerm Y] getNet] == "NULL") } {
      lappend diodes $inst
    }
  }
  set leaf [expr {[llength $loads] + [llength $diodes] == [llength [ire_loads $net]]}]
  if { ($distance < 250 || !$leaf) && ($worst < 0.16 || $worst - $own < 0.06) } {
    continue
  }
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_leaf
  set x [expr {$sx / [llength $loads]}]
  set y [expr {$sy / [llength $loads]}]
  set old [$driver getInst]
  if { $distance >= 250 && $leaf && [string match sg13g2_buf_* [[$old getMaster] getName]] &&
       ![string match *_delay_* [$old getName]] } {
    set master [[$old getMaster] getName]
    set input [[$old findITerm A] getNet]
    ire_buffer_loads $input $loads $master $name $x $y
    odb::dbInst_destroy $old
    # The long wire goes with its diodes and dummy loads; the new routing
    # gets its own diodes
    foreach diode $diodes {
      odb::dbInst_destroy $diode
    }
    odb::dbNet_destroy $net
    puts [format "ECO: leaf %s, %d registers at %.3f ns of slew, %.0f um from its driver: driver moved among them" \
      $name [llength $loads] $worst $distance]
    incr moved_leaves
    continue
  }
  ire_buffer_loads $net $loads sg13g2_buf_8 $name $x $y
  puts [format "ECO: leaf %s, %d registers at %.3f ns of slew for %.3f at its driver, %.0f um away: buffered" \
    [$net getName] [llength $loads] $worst $own $distance]
  incr leaf_buffers
}
puts "ECO: $leaf_buffers clock leaf buffers added, $moved_leaves leaf buffers moved to their registers"

# 2a. Hold delay cells on the read-back output paths
# The read-back registers are clocked after the reference of the output
# budget, so their ports meet hold without delay cells; the cells that
# repair put there before routing cost 0.8 ns of the output path each.
set removed 0
foreach pin $readback_pins {
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm Q] getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 20 } { incr depth } {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [string match sg13g2_dlygate* $master] } {
        set out [[$inst findITerm X] getNet]
        set loads [lmap load [$out getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
        set bterms [$out getBTerms]
        odb::dbInst_destroy $inst
        foreach load $loads {
          $load disconnect
          $load connect $net
        }
        if { $bterms == {} } {
          odb::dbNet_destroy $out
        } else {
          # The port's net keeps its name: move the loads onto it instead
          foreach load [$net getITerms] {
            if { [$load isInputSignal] } {
              $load disconnect
              $load connect $out
            }
          }
          set driver [$net getFirstOutput]
          $driver disconnect
          $driver connect $out
          odb::dbNet_destroy $net
          set net $out
        }
        incr removed
        set next $net
        break
      } elseif { [string match sg13g2_buf_* $master] } {
        set next [[$inst findITerm X] getNet]
      }
    }
    set net $next
  }
}
puts "ECO: $removed hold delay cells taken off the read-back output paths"

# 2b. Weak drivers of long wires on failing paths
# A cell whose output slew passes 0.45 ns at the slow corner on a path that
# misses setup drives a wire too long for it: a buffer beside it takes the
# wire. Each bank's read-back select (an o21ai_1) drove 95 fF at 1.44 ns
# of slew (top run r24). The timing repair cannot add these on extracted
# parasitics (RSZ-0075). Every path within 0.1 ns of failing counts, up to
# ten to an endpoint, as each read-back register takes eight SRAMs.
set weak 0
set drivers {}
foreach path [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 5000 -endpoint_path_count 10 \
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
      lappend drivers $iterm
    }
  }
}
foreach iterm $drivers {
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_drive
  # The long wire keeps its net, now driven by the buffer
  $iterm disconnect
  set short [odb::dbNet_create $block ${name}_net]
  $iterm connect $short
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
  [$buffer findITerm A] connect $short
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  puts "ECO: [$inst getName] ([[$inst getMaster] getName]) drives [$net getName] through a new buffer"
  incr weak
}
puts "ECO: $weak weak drivers buffered"
ire_new_net_loads
ire_report after_clock_edits

# 2b. Repair on the extracted figures, then buffer any SRAM output still
# over its capacitance limit right at its pin
# Buffers of the smallest sizes drove the new long wires too weakly: an
# sg13g2_buf_1 at an SRAM output took 0.38 ns at sign-off (top run r29)
set_dont_use [get_lib_cells {*/sg13g2_buf_1 */sg13g2_buf_2}]
repair_design -slew_margin 20 -cap_margin 10
sta::with_output_to_variable report {
  report_check_types -max_capacitance -violators
}
set macro_buffers 0
foreach line [split $report "\n"] {
  if { ![regexp {^(\S+)\s+.*\(VIOLATED\)} $line -> pin_name] } {
    continue
  }
  set iterm [$block findITerm $pin_name]
  if { $iterm == "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal] } {
    continue
  }
  set net [$iterm getNet]
  set loads [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
  lassign [$iterm getAvgXY] ok x y
  set name [regsub -all {[^A-Za-z0-9_]} $pin_name _]_buffer
  ire_buffer_loads $net $loads sg13g2_buf_4 $name $x $y
  incr macro_buffers
}
puts "ECO: $macro_buffers SRAM outputs buffered at their pins"
# The margins cover what these figures cannot see: new nets have no
# extracted wire until the top is routed again. On top run r29 this repair
# ended at +0.058 ns of setup and +0.060 ns of hold, and sign-off then read
# -0.158 ns (an SRAM read path) and -0.052 ns.
ire_new_net_loads
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.1
ire_new_net_loads
ire_report after_repair

# 3. Legalize only the new and resized cells
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [info exists before($name)] && [lindex $before($name) 1] == [[$inst getMaster] getName] &&
       [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
  }
}
# New cells join the fence of the cells that they drive, or else of their
# driver: outside it, the legalizer moved a clock leaf buffer 166 um from
# its registers and a hold buffer 205 um (first trial on top run r24)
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
array set wanted {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    set wanted([$inst getName]) [$inst getLocation]
  }
}
# Put each new or resized cell on the row and site grid, inside its fence.
# Left off the grid or outside its fence, the legalizer moved fenced cells
# 320 to 435 um: three clock leaf buffers and two hold cells beside the
# code_valid port, whose wires then cost 0.7 ns of setup (top run r28).
# On the grid they stay within a few sites.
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
detailed_placement -max_displacement 500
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
puts "ECO: [llength $unchanged] cells kept in place"
if { [info exists ::env(IRE_ECO_EDIT_ONLY)] && $::env(IRE_ECO_EDIT_ONLY) } {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_edit.odb
  exit
}

# 4. Route the whole top again on the repaired netlist, as the route stage
# does: its layer reserves, then the antenna rounds of its detailed routing
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source [file join [file dirname [info script]] fastroute.tcl]
set_global_routing_layer_adjustment Metal2-Metal3 0.20
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.10
pin_access
global_route -congestion_iterations 50 -congestion_report_iter_step 10 -verbose
repair_antennas
# The route stage's draft setting does not apply here
set iterations [expr {[info exists ::env(IRE_ECO_ROUTE_END_ITERATION)] ? $::env(IRE_ECO_ROUTE_END_ITERATION) : 64}]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $iterations -verbose 1 \
  -drc_report_iter_step 5]
detailed_route {*}$route_args
set rounds 0
while { [check_antennas] && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database, then report on fresh parasitics
# Extraction drops the router's patch wires, so it comes after the write.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
ire_extract 5_eco_after
