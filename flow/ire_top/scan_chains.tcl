# Top scan chains

# Move the port buffers to their pins and the banks' cells into their
# channels first, so that the chains follow
source [file join [file dirname [info script]] ports.tcl]
source [file join [file dirname [info script]] banks.tcl]

# The top's own flops go on scan_in[39:32] and scan_out[39:32]. The tiles'
# chains hold bits 31:0, and execute_dft_plan numbers its chains from 0, so
# these chains are stitched here in odb, in global placement order.
set block [ord::get_db_block]
set first_port 32
set chain_count 8
set max_length 400

# Return the clock port behind a clock pin, through clock gates and buffers
proc clock_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if { $input == "NULL" } {
      set input [$inst findITerm A]
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Return the input port behind a data pin, through buffers, or nothing
proc data_port { iterm } {
  set net [$iterm getNet]
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if { $input == "NULL" || ![string match *_buf_* [[$inst getMaster] getName]] } {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock port, and find the reset synchronizers'
# first stages, whose data comes straight from a reset port
set domains [dict create]
set first_stages {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] == "NULL" || [$master findMTerm SCE] == "NULL" } {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if { $clock == "" } {
    utl::error FLW 30 "No clock port reaches [$inst getName]."
  }
  dict lappend domains $clock $inst
  if { [string match rst_* [data_port [$inst findITerm D]]] } {
    lappend first_stages $inst
  }
}
set flops 0
dict for {clock insts} $domains {
  incr flops [llength $insts]
  puts "Scan flops on $clock: [llength $insts]"
}
puts "Reset synchronizer first stages: [lmap inst $first_stages { $inst getName }]"

# Share the chains among the clocks in proportion to their flops, at least
# one a clock and no chain longer than the limit
set chains_of [dict create]
set left $chain_count
set clocks [lmap entry [lsort -integer -index 1 [lmap clock [dict keys $domains] {
  list $clock [llength [dict get $domains $clock]] }]] { lindex $entry 0 }]
foreach clock $clocks {
  set count [llength [dict get $domains $clock]]
  if { $clock == [lindex $clocks end] } {
    set share $left
  } else {
    set share [expr {max(1, int(round(double($chain_count) * $count / $flops)))}]
  }
  dict set chains_of $clock $share
  incr left -$share
  if { $count > $share * $max_length } {
    utl::error FLW 31 "$count flops on $clock do not fit $share chains of $max_length."
  }
}

# Order each clock's flops west strip first, then between the tile columns,
# then east strip, each along rows of 16 um in alternating directions, and
# cut that path into equal chains. Rows across the whole die would link the
# two strips over the tiles.
set dbu [$block getDbUnitsPerMicron]
set band [expr {16 * $dbu}]
set tile_boxes [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] == "ire_tile" ? [$inst getBBox] : [continue]}
}]
set middle_lx [tcl::mathfunc::min {*}[lmap box $tile_boxes { $box xMin }]]
set middle_ux [tcl::mathfunc::max {*}[lmap box $tile_boxes { $box xMax }]]
set scan_enable [[$block findBTerm scan_en] getNet]
set port $first_port
dict for {clock share} $chains_of {
  set keyed {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    set region [expr {$x < $middle_lx ? 0 : ($x < $middle_ux ? 1 : 2)}]
    set row [expr {$y / $band}]
    lappend keyed [list $region $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set ordered [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 3 }]
  set count [llength $ordered]
  for {set index 0} {$index < $share} {incr index} {
    set chain [lrange $ordered [expr {$index * $count / $share}] [expr {($index + 1) * $count / $share - 1}]]

    # Keep a synchronizer's first stage off the end of a chain
    if { [lsearch -exact $first_stages [lindex $chain end]] >= 0 } {
      set chain [lreverse $chain]
    }

    # Connect the scan input port to the first flop
    set in_term [$block findBTerm "scan_in\[$port\]"]
    set previous [$in_term getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $in_term connect $previous
    }

    # Link each flop's Q to the next flop's scan input, with scan enable
    foreach inst $chain {
      set scan_in [$inst findITerm SCD]
      set enable [$inst findITerm SCE]
      $scan_in disconnect
      $scan_in connect $previous
      $enable disconnect
      $enable connect $scan_enable
      set output [$inst findITerm Q]
      set previous [$output getNet]
      if { $previous == "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # Drive the scan output port from the last flop
    set out_term [$block findBTerm "scan_out\[$port\]"]
    $out_term disconnect
    $out_term connect $previous
    puts [format "Chain scan_in\[%d\] to scan_out\[%d\]: %d flops on %s, from %s to %s" $port $port \
      [llength $chain] $clock [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr port
  }
}
if { $port != $first_port + $chain_count } {
  utl::error FLW 32 "Stitched [expr {$port - $first_port}] chains, not $chain_count."
}

# Remove the tie cells that drove the scan pins and ports and now drive nothing
set removed 0
foreach inst [$block getInsts] {
  set output [$inst findITerm L_HI]
  if { $output == "NULL" } {
    set output [$inst findITerm L_LO]
  }
  if { $output == "NULL" } {
    continue
  }
  set net [$output getNet]
  if { $net != "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
    continue
  }
  odb::dbInst_destroy $inst
  if { $net != "NULL" } {
    odb::dbNet_destroy $net
  }
  incr removed
}
puts "Stitched $flops scan flops into $chain_count chains, removed $removed tie cells"
