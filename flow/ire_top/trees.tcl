# Buffer trees for the top's long, wide nets
#
# Sourced by place.tcl after detailed placement, ahead of its repair. The
# procedures take a net's buffers off and build the tree again by rule:
#   - ire_tree: recursive bisection, at most eight loads to a leaf buffer
#     and two children to each buffer above, each buffer at the centroid of
#     what it drives. The resizer's own fanout repair had strung 25 buffers,
#     some of them of drive 1, between the core reset synchronizer and the
#     collector: 6.5 ns, and a recovery miss of 0.59 ns at sign-off (top run
#     r23).
#   - ire_split_rows: for a net with loads on both sides of the SRAM band,
#     one buffer for the loads above it and one for those below, both where
#     no SRAM stands: beside the driver if it is clear of the SRAMs, else in
#     the nearest span without SRAMs. The BIST bus reaches all eight SRAMs,
#     the upper row's pins face north and the lower row's face south, and
#     several bank and feeder nets reach both channels; buffered as one tree
#     each, 245 nets crossed the band over the SRAMs, where only Metal5 and
#     TopMetal1 are free, and left most of the router's violations there
#     (top run r23).

set ::ire_tree_dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Loads of a net through any buffers below it. With remove set, the buffers
# and their nets are destroyed and the loads connected to the net itself.
proc ire_leaves { net remove } {
  set leaves {}
  set buffers {}
  set queue [list $net]
  while { $queue != {} } {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set out [$inst findITerm X]
      set out [expr {$out == "NULL" ? "NULL" : [$out getNet]}]
      if { [string match sg13g2_buf_* [[$inst getMaster] getName]] &&
           ($out == "NULL" || [llength [$out getBTerms]] == 0) } {
        lappend buffers $inst
        if { $out != "NULL" } {
          lappend queue $out
        }
      } else {
        lappend leaves $iterm
      }
    }
  }
  if { $remove } {
    foreach inst $buffers {
      set out [[$inst findITerm X] getNet]
      foreach iterm [$inst getITerms] {
        $iterm disconnect
      }
      odb::dbInst_destroy $inst
      if { $out != "NULL" } {
        foreach iterm [$out getITerms] {
          $iterm disconnect
        }
        odb::dbNet_destroy $out
      }
    }
    foreach iterm $leaves {
      if { [$iterm getNet] != $net } {
        $iterm disconnect
        $iterm connect $net
      }
    }
  }
  return [list $leaves [llength $buffers]]
}

proc ire_pin_xy { iterm } {
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# A new buffer at (x, y) whose output net is returned
proc ire_new_buffer { name master x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  return $inst
}

# Build a tree below a buffer-free group of items {x y iterm}; returns
# {inst x y} of the buffer that drives them
proc ire_tree_group { label items } {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set lx [tcl::mathfunc::min {*}$xs]
  set ux [tcl::mathfunc::max {*}$xs]
  set ly [tcl::mathfunc::min {*}$ys]
  set uy [tcl::mathfunc::max {*}$ys]
  set span [expr {($ux - $lx + $uy - $ly) / double($::ire_tree_dbu)}]
  incr ::ire_tree_count
  set name ${label}_tree_$::ire_tree_count
  if { $count <= 8 && $span <= 400 } {
    set x [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / $count}]
    set y [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / $count}]
    set inst [ire_new_buffer $name sg13g2_buf_4 $x $y]
    set net [[$inst findITerm X] getNet]
    foreach item $items {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    return [list $inst $x $y]
  }
  # Halve along the longer side
  set axis [expr {($ux - $lx) >= ($uy - $ly) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {$count / 2}]
  set children [list [ire_tree_group $label [lrange $sorted 0 [expr {$half - 1}]]] \
    [ire_tree_group $label [lrange $sorted $half end]]]
  set x [expr {([lindex $children 0 1] + [lindex $children 1 1]) / 2.0}]
  set y [expr {([lindex $children 0 2] + [lindex $children 1 2]) / 2.0}]
  set inst [ire_new_buffer $name sg13g2_buf_8 $x $y]
  set net [[$inst findITerm X] getNet]
  foreach child $children {
    [[lindex $child 0] findITerm A] connect $net
  }
  return [list $inst $x $y]
}

# Rebuild the tree below a net
set ::ire_tree_nets {}
proc ire_tree { net label } {
  lappend ::ire_tree_nets [$net getName]
  lassign [ire_leaves $net 1] leaves removed
  set items [lmap iterm $leaves { concat [ire_pin_xy $iterm] [list $iterm] }]
  set ::ire_tree_count 0
  set root [ire_tree_group $label $items]
  [[lindex $root 0] findITerm A] connect $net
  puts [format "Tree on %s: %d loads, %d buffers taken off, %d put in" [$net getName] \
    [llength $leaves] $removed $::ire_tree_count]
}

# Give an input port a buffer beside its pin; the port's net keeps its name
# and the buffer drives the rest, which is returned
proc ire_port_buffer { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set label [regsub -all {[^A-Za-z0-9_]} $port _]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [ire_new_buffer ${label}_buffer sg13g2_buf_8 $x $y]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect [[$inst findITerm X] getNet]
  }
  [$inst findITerm A] connect $net
  return [[$inst findITerm X] getNet]
}

# The SRAM band: its middle, its lower and upper edges, and the x spans
# that hold no SRAM (west of the SRAMs, between the columns, east of them)
proc ire_band {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == "RM_IHPSG13_1P_256x32_c2_bm_bist" } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
  }
  set ly [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 2 }]]
  set uy [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
  set spans {}
  set last_ux 0
  foreach box [lsort -integer -index 0 $boxes] {
    lassign $box lx ux
    if { $lx > $last_ux + 100 * $::ire_tree_dbu } {
      lappend spans [list $last_ux $lx]
    }
    set last_ux [expr {max($last_ux, $ux)}]
  }
  lappend spans [list $last_ux [[$block getDieArea] xMax]]
  return [list [expr {($ly + $uy) / 2}] $ly $uy $spans]
}

# Split the nets whose loads lie on both sides of the SRAM band, some of
# them over the SRAMs
proc ire_split_rows {} {
  set block [ord::get_db_block]
  lassign [ire_band] middle band_ly band_uy spans
  set sram_lx [lindex $spans 0 1]
  set sram_ux [lindex $spans end 0]
  set edge [expr {round(2 * $::ire_tree_dbu)}]
  set split 0
  set nets {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [lsearch -exact $::ire_tree_nets [$net getName]] >= 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      continue
    }
    set master [[$driver getInst] getMaster]
    if { [$master isBlock] || [string match sg13g2_buf_* [$master getName]] ||
         [string match sg13g2_tie* [$master getName]] } {
      continue
    }
    set upper 0
    set lower 0
    foreach iterm [lindex [ire_leaves $net 0] 0] {
      lassign [ire_pin_xy $iterm] x y
      if { $x < $sram_lx || $x > $sram_ux } {
        continue
      }
      # SRAM pins lie just inside the band's edges
      if { $y >= $band_uy - $edge } {
        set upper 1
      } elseif { $y <= $band_ly + $edge } {
        set lower 1
      }
    }
    if { $upper && $lower } {
      lappend nets $net
    }
  }
  foreach net $nets {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    # Cross the band beside the driver if it stands clear of the SRAMs,
    # else in the nearest span without SRAMs
    set cross_x {}
    foreach span $spans {
      lassign $span lx ux
      if { $x >= $lx && $x <= $ux } {
        set cross_x $x
      }
    }
    if { $cross_x == {} } {
      set best {}
      foreach span $spans {
        set center [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
        set edge [expr {[lindex $span 0] == 0 ? [lindex $span 1] - round(30 * $::ire_tree_dbu) :
          ([lindex $span 1] == [[$block getDieArea] xMax] ? [lindex $span 0] + round(30 * $::ire_tree_dbu) : $center)}]
        if { $best == {} || abs($edge - $x) < abs($best - $x) } {
          set best $edge
        }
      }
      set cross_x $best
    }
    lassign [ire_leaves $net 1] leaves removed
    set label [regsub -all {[^A-Za-z0-9_]} [$net getName] _]
    foreach side {upper lower} {
      set group {}
      foreach iterm $leaves {
        set above [expr {[lindex [ire_pin_xy $iterm] 1] > $middle}]
        if { $above == ($side == "upper") } {
          lappend group $iterm
        }
      }
      if { $group == {} } {
        continue
      }
      set row_y [expr {$side == "upper" ? $band_uy : $band_ly}]
      set inst [ire_new_buffer ${label}_$side sg13g2_buf_4 $cross_x $row_y]
      set out [[$inst findITerm X] getNet]
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $out
      }
      [$inst findITerm A] connect $net
    }
    incr split
  }
  puts "Split $split nets by side of the SRAM band"
}
