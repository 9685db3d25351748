# Top timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_procs.tcl]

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
# Margins against what the whole routing moves (rules P, S and H, and the
# repair): sign-off's figures of run r30 against this stage's after its
# edits on run r28's draft
set port_limit 0.30
set setup_margin 0.3
set hold_margin 0.12
# Slow-corner delay that a buffer's new input wire costs, per micron: a
# level-3 sg13g2_buf_16 with about 1 mm of leaf wire took 0.22 ns, of
# which about 0.1 ns is the cell (top run r30)
set ::ire_wire_delay 0.0002

# Extract the draft as sign-off does
# On top run r23 this gave sign-off's setup (-0.593 ns), hold (-0.123 ns)
# and slew count (126) exactly.
set ::ire_port_pins [ire_port_clock_pins]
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

# Note each cell's master and each net, then open the layout for edits
ire_open_edits before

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
# Port registers are taken in the functional mode, as sign-off takes them
# (ire_port_clock_pins): on top run r29, with every scan register counted,
# their mean stood 0.16 ns later than sign-off's.
set port_clock_pins [ire_port_clock_pins]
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
# When its output paths miss setup, its clock pin moves up its tree to the
# first net that arrives at least 0.45 ns earlier. Its only data input is
# the synchronizer's first stage, with about 6.8 ns to spare. With clear
# pins its output crossed the die through about 4 ns of tree (top run r24);
# with the registered reset copies it drives only nearby copies, so it is
# moved only when its own paths call for it, since the move takes the same
# time from their hold.
foreach sync [$block getInsts] {
  if { ![string match {u_core_reset/stage2_n*} [$sync getName]] } {
    continue
  }
  set sync_slack [ire_worst from max [get_cells -of_objects [get_pins [[$sync findITerm CLK] getName]]]]
  if { $sync_slack == "none" || $sync_slack >= $setup_margin } {
    puts "ECO: [$sync getName] left on its net, setup $sync_slack ns from it"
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

# 1g. Feed late port-register groups from higher up (P)
ire_late_groups $port_limit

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

# 2b. Buffer weak drivers within the setup margin (S)
ire_weak_drivers $setup_margin drive
ire_new_net_loads
ire_report after_clock_edits

# 2c. Repair on the extracted figures, then buffer any SRAM output still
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
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
ire_new_net_loads

# 2d. Delay data pins that hold repair left within the margin (H)
ire_hold_cells $hold_margin hold_delay
ire_new_net_loads
set ::ire_port_pins [ire_port_clock_pins]
ire_report after_repair

# 3. Legalize the new and resized cells, then route the whole top again
ire_close_edits before 500 IRE_ECO_EDIT_ONLY 5_eco_edit.odb 5_eco 5_route.odb
