# Touched-net ECO routing

# ire_route_touched routes only the nets that an ECO touched, on the
# database loaded in this session, and keeps every other net's wires as
# they are. The edits must be done and legalized. A scratch session
# (route_scratch.tcl) routes the touched nets with all other wires fixed;
# their new wires are then copied into this session's database, which
# otherwise stays as it was: regions, groups, placement status, power
# wires. Fill goes back in, and the result is written as STEM.odb.
#
# Settings, as globals set before the call:
#   ::ire_route_setup    Tcl that sets the routing layers and reserves,
#                        ::ire_fill_cells and ::ire_diode_cell (required)
#   ::ire_route_threads  threads of the scratch session (4)
#   ::ire_route_check    1 to run the router's DRC check on the result (1)
#
# As a script: IRE_ROUTE_INPUT (database with the edits), IRE_ROUTE_NETS
# (touched nets, one a line), IRE_ROUTE_STEM (output stem) and
# IRE_ROUTE_SETUP (the setup above), e.g.
#   openroad -no_init -threads 4 -exit route_touched.tcl

set ::ire_route_dir [file dirname [file normalize [info script]]]

proc ire_route_progress { message } {
  puts [format "ire_route_touched %6.1f s: %s" \
    [expr { ([clock milliseconds] - $::ire_route_start) / 1000.0 }] $message]
}

# Run one routing round in a session of its own
proc ire_route_round { stem round released previous iterations antenna_rounds threads } {
  set output ${stem}_round$round
  set stream [open ${output}_released.txt w]
  puts $stream [join $released "\n"]
  close $stream
  set ::env(IRE_SCRATCH_INPUT) ${stem}_edited.odb
  set ::env(IRE_SCRATCH_NETS) ${stem}_touched.txt
  set ::env(IRE_SCRATCH_RELEASED) ${output}_released.txt
  set ::env(IRE_SCRATCH_PREVIOUS) $previous
  set ::env(IRE_SCRATCH_SETUP) [file normalize $::ire_route_setup]
  set ::env(IRE_SCRATCH_ITERATIONS) $iterations
  set ::env(IRE_SCRATCH_ANTENNAS) $antenna_rounds
  set ::env(IRE_SCRATCH_OUTPUT) $output
  set ::env(IRE_SCRATCH_THREADS) $threads
  ire_route_progress "round $round started: [llength $released] released nets, $iterations iterations, log $output.log"
  if { [catch { exec openroad -no_init -no_splash -threads $threads -exit \
                  [file join $::ire_route_dir route_scratch.tcl] > $output.log 2>@1 } error] } {
    utl::error ORD 2102 "ire_route_touched: round $round failed, see $output.log: $error"
  }

  # Read its result
  set result [dict create violations -1 antenna_nets 0 blocking {} nets {} cells {}]
  set stream [open ${output}_result.txt]
  foreach line [split [read $stream] "\n"] {
    # Split on blanks alone: net names hold backslashes and brackets
    lassign [regexp -all -inline {\S+} $line] kind value type
    switch -- $kind {
      violations - antenna_nets - antenna_rounds { dict set result $kind $value }
      blocking { dict lappend result blocking $value $type }
      net { dict lappend result nets $value }
      cell { dict lappend result cells $value }
    }
  }
  close $stream
  ire_route_progress [format "round %d done: %d violations, %d antenna nets, %d held nets named by markers" \
    $round [dict get $result violations] [dict get $result antenna_nets] [expr { [llength [dict get $result blocking]] / 2 }]]
  return $result
}

proc ire_route_touched { nets stem } {
  set ::ire_route_start [clock milliseconds]
  set block [ord::get_db_block]
  set threads [expr { [info exists ::ire_route_threads] ? $::ire_route_threads : 4 }]
  set check [expr { [info exists ::ire_route_check] ? $::ire_route_check : 1 }]
  source $::ire_route_setup
  file mkdir [file dirname $stem]

  # Refuse wires that extraction has ordered
  # OpenRCX's extract_parasitics rewrites every wire as paths from driver
  # to loads, with pins in the encoding and without the router's patches.
  # The router then reads a flush end at the die's or a macro's edge as a
  # diagonal (DRT-1010), and finds the patches missing everywhere. Write
  # the database before extracting, and route from that.
  foreach net [$block getNets] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set length [$wire length]
    for { set index 0 } { $index < $length } { incr index } {
      if { ([$wire getOpcode $index] & 31) in {9 10} } {
        utl::error ORD 2104 "ire_route_touched: the wire of [$net getName] was ordered by extraction;\
          route a database written before extract_parasitics"
      }
    }
  }

  # Take off the touched nets' wires and the fill
  set missing [list]
  set stream [open ${stem}_touched.txt w]
  foreach name $nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      lappend missing $name
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    puts $stream $name
  }
  close $stream
  if { [llength $missing] > 0 } {
    utl::error ORD 2101 "ire_route_touched: no such nets: [lrange $missing 0 9]"
  }
  remove_fillers
  write_db ${stem}_edited.odb
  ire_route_progress "wrote ${stem}_edited.odb with [llength $nets] touched nets unrouted"

  # Route them in scratch sessions
  # A round ends after a few iterations. Held nets that its remaining
  # markers name are released, to be routed with the touched ones in the
  # next round, until no marker names a held net; a last round then routes
  # to the end. Clock nets are released only when markers name no other
  # held net or in the last release round (::ire_route_release_clocks 1,
  # the default), never (0), or like any other net (2). A new cell whose
  # pin lies under a held clock wire is the usual case.
  set first_iterations [expr { [info exists ::ire_route_first_iterations] ? $::ire_route_first_iterations : 5 }]
  set release_rounds [expr { [info exists ::ire_route_release_rounds] ? $::ire_route_release_rounds : 5 }]
  set release_clocks [expr { [info exists ::ire_route_release_clocks] ? $::ire_route_release_clocks : 1 }]
  set released [list]
  set previous ""
  set round 0
  set last_round 0
  while { 1 } {
    set iterations [expr { $last_round ? 64 : $first_iterations }]
    set result [ire_route_round $stem $round $released $previous $iterations 0 $threads]
    set previous ${stem}_round$round.odb
    set violations [dict get $result violations]
    if { $violations == 0 || $last_round } {
      break
    }

    # Choose the held nets to release
    set signals [list]
    set clocks [list]
    foreach {name type} [dict get $result blocking] {
      if { $type eq "CLOCK" } {
        lappend clocks $name
      } else {
        lappend signals $name
      }
    }
    set releasing $signals
    set rounds_left [expr { $release_rounds - $round - 1 }]
    if { $release_clocks == 2 || ($release_clocks == 1 && ([llength $signals] == 0 || $rounds_left <= 1)) } {
      set releasing [concat $releasing $clocks]
    } elseif { [llength $clocks] > 0 } {
      ire_route_progress "round $round: clock nets kept fixed although markers name them: $clocks"
    }
    incr round
    if { [llength $releasing] == 0 && [llength $clocks] > 0 && [llength $signals] == 0 } {
      utl::warn ORD 2105 "ire_route_touched: $violations violations remain at held clock nets $clocks;\
        move the new cells off their wires, or set ::ire_route_release_clocks 1"
      break
    }
    if { [llength $releasing] == 0 || $round >= $release_rounds } {
      set last_round 1
    }
    ire_route_progress "round [expr { $round - 1 }]: $violations violations, releasing [llength $releasing] held nets: $releasing"
    set released [concat $released $releasing]
  }

  # Repair antennas in a round of their own
  set antenna_rounds [expr { [info exists ::ire_route_antenna_rounds] ? $::ire_route_antenna_rounds : 3 }]
  if { [dict get $result antenna_nets] > 0 && $antenna_rounds > 0 } {
    ire_route_progress "[dict get $result antenna_nets] nets break antenna rules"
    incr round
    set result [ire_route_round $stem $round $released $previous 64 $antenna_rounds $threads]
    set previous ${stem}_round$round.odb
  }
  set violations [dict get $result violations]
  set antenna_nets [dict get $result antenna_nets]
  set routed [dict get $result nets]
  set cells [dict get $result cells]

  # Read the last round
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $previous
  set scratch_block [[$scratch getChip] getBlock]

  # Check that block vias agree
  # A wire refers to block vias by number, so both blocks must list the
  # same vias in the same order before a wire is copied.
  set vias [$block getVias]
  set scratch_vias [$scratch_block getVias]
  for { set index 0 } { $index < [llength $scratch_vias] } { incr index } {
    set scratch_name [[lindex $scratch_vias $index] getName]
    if { $index >= [llength $vias] || [[lindex $vias $index] getName] ne $scratch_name } {
      utl::error ORD 2103 "ire_route_touched: block via $scratch_name of the scratch routing is not in this block"
    }
  }

  # Copy the new cells
  # These are antenna diodes, placed by the scratch session's repair.
  foreach name $cells {
    set source [$scratch_block findInst $name]
    set master [[ord::get_db] findMaster [[$source getMaster] getName]]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$source getOrient]
    $inst setLocation {*}[$source getLocation]
    $inst setPlacementStatus [$source getPlacementStatus]
    foreach source_iterm [$source getITerms] {
      set source_net [$source_iterm getNet]
      if { $source_net ne "NULL" && ![$source_net isSpecial] } {
        [$inst findITerm [[$source_iterm getMTerm] getName]] connect [$block findNet [$source_net getName]]
      }
    }
  }

  # Copy the new wires
  foreach name $routed {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    set source_wire [[$scratch_block findNet $name] getWire]
    if { $source_wire ne "NULL" } {
      set wire [odb::dbWire_create $net]
      $wire append $source_wire
    }
  }
  odb::dbDatabase_destroy $scratch
  ire_route_progress [format "copied the wires of %d nets (%d released) and %d new cells" \
    [llength $routed] [llength $released] [llength $cells]]

  # Put fill back and connect supplies
  # The legalizer keeps the rows as its last run saw them, so it is run
  # once more with every cell locked: without it the fill went over the
  # copied diodes (8 overlaps).
  set locked [list]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::ire_fill_cells
  global_connect
  check_placement
  ire_route_progress "fill placed, supplies connected"

  # Check the result
  if { $check } {
    drt::check_drc -output_file ${stem}_check_drc.rpt
    ire_route_progress "DRC check written to ${stem}_check_drc.rpt"
  }
  write_db ${stem}.odb
  ire_route_progress [format "wrote %s.odb: %d violations in the last round, %d antenna nets, %d held nets released" \
    $stem $violations $antenna_nets [llength $released]]
  return [list routed $routed released $released cells $cells violations $violations antenna_nets $antenna_nets]
}

# Run as a script
if { [info exists ::env(IRE_ROUTE_INPUT)] && ![info exists ::ire_route_loaded] } {
  set ::ire_route_loaded 1
  read_db $::env(IRE_ROUTE_INPUT)
  set ::ire_route_setup $::env(IRE_ROUTE_SETUP)
  set stream [open $::env(IRE_ROUTE_NETS)]
  set nets [list]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" } {
      lappend nets [string trim $line]
    }
  }
  close $stream
  ire_route_touched $nets $::env(IRE_ROUTE_STEM)
}
