# Top clock tree: subtree balance, branch delays, spacing and timing repair
#
# The tree builder has grown a tree below the register root, the read-back
# root and the clock gate root, and one below each gate (trunk.tcl). Handed the nets one by
# one, it balances none of them against another, so here chains of buffers
# are put ahead of each gate and of the register root until the mean arrival
# of every subtree's registers meets the latest one of its clock.
#
# Then the tile and SRAM branches are delayed the same way until, at the slow
# corner:
#   - each tile's clock pin plus the tile's own insertion delay, as its slow
#     timing view gives it, meets the mean arrival at the top's registers;
#   - each SRAM's clock leads that mean by IRE_SRAM_LEAD, which gives the
#     SRAM's 5.1 to 5.6 ns read path to the tile input flops that much more
#     time. The SRAMs' address and write data have about 5 ns to spare, so
#     their setup pays it easily.
# The BIST read-back registers drive the bist_dout ports and are port
# registers, which sign-off holds within 0.5 ns of the mean of all port
# registers. Since each bank registers its own SRAMs' read data, they need no
# lag: IRE_READBACK_LAG is 0 (a lag of 0.35 ns set on estimates came to
# 0.787 ns at sign-off in top run r23).
# clk_ctrl's root is delayed until its registers meet the clk_core registers
# of the register file, which is where the two clocks exchange data.

set ::ire_sram_lead 0.25
set ::ire_readback_lag 0.0
set ::ire_stage_master sg13g2_buf_8
set ::ire_stage_delay 0.09

set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# The tile's insertion delay at the slow corner, the mean of the earliest and
# latest of its clock_tree_path arcs
proc ire_tile_insertion {} {
  set lib [lsearch -inline -glob $::env(ADDITIONAL_SLOW_LIBS) *ire_tile_slow.lib]
  set file [open $lib]
  set text [read $file]
  close $file
  set values {}
  foreach kind {min max} {
    if { ![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" \
      $text -> value] } {
      utl::error FLW 32 "No ${kind}_clock_tree_path rise arc in $lib."
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Late rising arrival of a pin
proc ire_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 33 "[get_full_name $pin] has no clock arrival."
  }
  return $arrival
}

# Mean arrival at the sink pins of a branch buffer
proc ire_branch_mean { buffer } {
  set sum 0.0
  set count 0
  set driver [$buffer findITerm X]
  foreach iterm [[$driver getNet] getITerms] {
    if { $iterm == $driver } {
      continue
    }
    set sum [expr {$sum + [ire_arrival [get_pins [$iterm getName]]]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Set the chain of buffers ahead of a sink pin to count stages. Stages are
# added and taken at the pin's end, so that the net that feeds the chain
# keeps its load: rebuilding the chain moved the trunk's estimated wires and
# the other branches' arrivals by up to 0.3 ns (top run r6).
proc ire_set_delay { iterm count } {
  set block [ord::get_db_block]
  set name [regsub -all {[^A-Za-z0-9_]} [$iterm getName] _]
  if { ![info exists ::ire_chain($name)] } {
    set ::ire_chain($name) {}
  }
  set master [[ord::get_db] findMaster $::ire_stage_master]
  set location [[$iterm getInst] getLocation]
  while { [llength $::ire_chain($name)] < $count } {
    set index [llength $::ire_chain($name)]
    set net [$iterm getNet]
    $iterm disconnect
    set stage [odb::dbInst_create $block $master ${name}_delay_$index]
    [$stage findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_delayed_$index]
    $net setSigType CLOCK
    [$stage findITerm X] connect $net
    $iterm connect $net
    $stage setLocation [lindex $location 0] \
      [expr {[lindex $location 1] + ($index % 4 - 2) * round(3.78 * $::ire_dbu)}]
    $stage setPlacementStatus PLACED
    lappend ::ire_chain($name) $stage
  }
  while { [llength $::ire_chain($name)] > $count } {
    set stage [lindex $::ire_chain($name) end]
    set net [[$stage findITerm A] getNet]
    set out [[$stage findITerm X] getNet]
    $iterm disconnect
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $out
    $iterm connect $net
    set ::ire_chain($name) [lrange $::ire_chain($name) 0 end-1]
  }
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
      # The tree builder's dummy loads drive nothing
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

proc ire_mean_of { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [ire_arrival $pin]}]
  }
  return [expr {$sum / max(1, [llength $pins])}]
}

# Split the loads of any clock driver over the kit's fanout limit of 8 among
# new buffers at their groups' centroids. Over a small region the tree
# builder gave a gate's root buffer 32 leaf buffers (top run r23).
proc ire_split_fanout { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [list $loads]
  while { [tcl::mathfunc::max {*}[lmap group $groups { llength $group }]] > 8 } {
    set next {}
    foreach group $groups {
      if { [llength $group] <= 8 } {
        lappend next $group
        continue
      }
      set xs [lmap load $group { lindex $load 0 }]
      set ys [lmap load $group { lindex $load 1 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -integer -index $axis $group]
      set half [expr {[llength $sorted] / 2}]
      lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
  }
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set index 0
  foreach group $groups {
    set name [regsub -all {[^A-Za-z0-9_]} [$net getName] _]_split_$index
    set buffer [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    [$buffer findITerm X] connect $out
    set sx 0
    set sy 0
    foreach load $group {
      set iterm [lindex $load 2]
      $iterm disconnect
      $iterm connect $out
      set sx [expr {$sx + [lindex $load 0]}]
      set sy [expr {$sy + [lindex $load 1]}]
    }
    [$buffer findITerm A] connect $net
    $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $index
}
set split_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr loads
    }
  }
  if { $loads > 8 } {
    puts "Clock net [$net getName] drives $loads loads: split into [ire_split_fanout $net] groups"
    incr split_nets
  }
}
puts "Split $split_nets clock nets over a fanout of 8"

# The subtrees to balance: the register tree and each gate's tree, with the
# pin ahead of which each one is delayed
set subtrees {}
foreach name {clk_register_root clk_readback_root} {
  set root [$block findInst $name]
  dict set subtrees $name [list clk_core [$root findITerm A] [ire_subtree_registers [[$root findITerm X] getNet]]]
}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm GCLK] getNet] == "NULL" } {
    continue
  }
  set clock [get_property [lindex [get_property [get_pins [$inst getName]/CLK] clocks] 0] full_name]
  dict set subtrees [$inst getName] [list $clock [$inst findITerm CLK] \
    [ire_subtree_registers [[$inst findITerm GCLK] getNet]]]
}

# Delay each subtree until its mean meets the latest subtree of its clock
for { set round 1 } { $round <= 5 } { incr round } {
  estimate_parasitics -placement
  array unset latest
  array unset mean
  dict for {name subtree} $subtrees {
    lassign $subtree clock iterm pins
    set mean($name) [ire_mean_of $pins]
    if { $name == "clk_readback_root" } {
      continue
    }
    if { ![info exists latest($clock)] || $mean($name) > $latest($clock) } {
      set latest($clock) $mean($name)
      set latest_name($clock) $name
    }
  }
  set changed 0
  set spread {}
  dict for {name subtree} $subtrees {
    lassign $subtree clock iterm pins
    set key [$iterm getName]
    if { ![info exists gate_count($key)] } {
      set gate_count($key) 0
    }
    set target $latest($clock)
    if { $name == "clk_readback_root" } {
      set target [expr {$target + $::ire_readback_lag}]
    }
    set steps [expr {round(($target - $mean($name)) / $::ire_stage_delay)}]
    if { $round > 1 && abs($steps) > 1 } {
      set steps [expr {$steps / 2}]
    }
    set wanted [expr {max(0, $gate_count($key) + $steps)}]
    if { $wanted != $gate_count($key) && $round < 5 } {
      set gate_count($key) $wanted
      ire_set_delay $iterm $wanted
      set changed 1
    }
  }
  foreach clock [lsort [array names latest]] {
    set low $latest($clock)
    dict for {name subtree} $subtrees {
      if { [lindex $subtree 0] == $clock } {
        set low [expr {min($low, $mean($name))}]
      }
    }
    lappend spread [format "%s subtrees %.3f to %.3f ns" $clock $low $latest($clock)]
  }
  puts "Clock subtrees, round $round: [join $spread {; }]; latest $latest_name(clk_core), read-back [format %.3f $mean(clk_readback_root)]"
  if { !$changed } {
    break
  }
}
set stages 0
foreach key [array names gate_count] {
  incr stages $gate_count($key)
}
puts "Subtree balance: $stages x $::ire_stage_master ahead of [llength [array names gate_count]] subtree roots"

# Set each branch's delay chain until every branch is within a stage of its
# target
set tile_insertion [ire_tile_insertion]
set branches {}
foreach name {clk_tile_west_buffer clk_tile_east_buffer clk_sram_west_buffer clk_sram_east_buffer
  clk_ctrl_root} {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 35 "Clock buffer $name is missing; the trunk was not built."
  }
  dict set branches $name $inst
  set count($name) 0
}
set register_pins {}
dict for {name subtree} $subtrees {
  if { [lindex $subtree 0] == "clk_core" } {
    lappend register_pins {*}[lindex $subtree 2]
  }
}
set regs_pins {}
foreach pin $register_pins {
  if { [string match u_regs/* [get_full_name $pin]] } {
    lappend regs_pins $pin
  }
}
if { $regs_pins == {} } {
  utl::error FLW 36 "No clk_core registers in u_regs to balance clk_ctrl against."
}
set ctrl_pins {}
dict for {name subtree} $subtrees {
  if { [lindex $subtree 0] == "clk_ctrl" } {
    lappend ctrl_pins {*}[lindex $subtree 2]
  }
}
# Set the chains on estimated wires first, then again once legalization has
# spread the chains' stages out
foreach {pass rounds} {1 8 2 4} {
  if { $pass == 2 } {
    detailed_placement
  }
  for { set round 1 } { $round <= $rounds } { incr round } {
    estimate_parasitics -placement
    set core_mean [ire_mean_of $register_pins]
    set regs_mean [ire_mean_of $regs_pins]
    set changed 0
    set summary {}
    dict for {name inst} $branches {
      switch -glob $name {
        clk_tile_* {
          set arrival [ire_branch_mean $inst]
          set target [expr {$core_mean - $tile_insertion}]
        }
        clk_sram_* {
          set arrival [ire_branch_mean $inst]
          set target [expr {$core_mean - $::ire_sram_lead}]
        }
        clk_ctrl_root {
          set arrival [ire_mean_of $ctrl_pins]
          set target $regs_mean
        }
        default {
          continue
        }
      }
      set miss [expr {$target - $arrival}]
      lappend summary [format "%s %.3f for %.3f" $name $arrival $target]
      set steps [expr {round($miss / $::ire_stage_delay)}]
      if { $round > 1 && abs($steps) > 1 } {
        # Wires between the stages make their delay uneven: close in by halves
        set steps [expr {$steps / 2}]
      }
      if { $steps == 0 || $round == $rounds } {
        continue
      }
      set wanted [expr {max(0, $count($name) + $steps)}]
      if { $wanted != $count($name) } {
        set count($name) $wanted
        ire_set_delay [$inst findITerm A] $wanted
        set changed 1
      }
    }
    puts [format "Clock branches, pass %d round %d: registers %.3f ns; %s" $pass $round $core_mean [join $summary "; "]]
    if { !$changed } {
      break
    }
  }
}
foreach name [lsort [array names count]] {
  puts "Delay chain ahead of $name: $count($name) x $::ire_stage_master"
}

# Legalize the trunk and the chains
detailed_placement
check_placement

# Give the trunk and the tree's upper nets double spacing, against
# crosstalk from the datapath. Leaf nets and the delay chains keep the
# default rule: on all 1,003 clock nets the rule cost the global router 42
# restarts (top run r9).
create_ndr -name clock_double_spacing \
  -spacing {Metal2 0.42 Metal3 0.42 Metal4 0.42 Metal5 0.42} \
  -width {Metal2 0.2 Metal3 0.2 Metal4 0.2 Metal5 0.2}
set clock_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [string match *_delayed_* [$net getName]] } {
    continue
  }
  set upper 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
      set upper 1
      break
    }
  }
  if { $upper } {
    assign_ndr -ndr clock_double_spacing -net [$net getName]
    incr clock_nets
  }
}
puts "Double spacing on $clock_nets clock nets"

# Repair timing on the built tree
source $::env(FLOW_COMMON)/cts_repair.tcl
