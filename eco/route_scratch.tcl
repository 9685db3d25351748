# Touched-net routing round

# One round of ire_route_touched, run in a session of its own. Every net
# that is not free becomes special, its wire turned into special shapes, so
# that both routers take it as fixed. The free nets, touched ones and any
# held nets released in earlier rounds, are then routed.
# Inputs, from the environment:
#   IRE_SCRATCH_INPUT       the edited database, touched nets without wires
#   IRE_SCRATCH_NETS        file of the touched nets, one a line
#   IRE_SCRATCH_RELEASED    file of the released held nets (optional)
#   IRE_SCRATCH_PREVIOUS    the previous round's database (optional): free
#                           nets routed there keep those wires and guides
#   IRE_SCRATCH_SETUP       Tcl that sets routing layers and reserves,
#                           and ::ire_diode_cell
#   IRE_SCRATCH_ITERATIONS  the router's last iteration (64)
#   IRE_SCRATCH_ANTENNAS    rounds of antenna repair (0)
#   IRE_SCRATCH_OUTPUT      stem of the outputs: .odb, _drc.rpt, _result.txt
#   IRE_SCRATCH_THREADS, IRE_SCRATCH_ANTENNA_MARGIN (10)
# A new session each round: the router keeps its own copy of the nets
# between runs, and a net made regular again then fails its guides
# (DRT-0218).

proc ire_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc ire_progress { message } {
  puts [format "route_scratch %6.1f s: %s" [expr { ([clock milliseconds] - $::ire_start) / 1000.0 }] $message]
}

# Read a file of names into a dictionary
proc ire_read_names { path } {
  set names [dict create]
  if { $path eq "" || ![file exists $path] } {
    return $names
  }
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" } {
      dict set names [string trim $line] 1
    }
  }
  close $stream
  return $names
}

set ::ire_start [clock milliseconds]
set output $::env(IRE_SCRATCH_OUTPUT)
set_thread_count [ire_setting IRE_SCRATCH_THREADS 4]

# Read the edited database and the previous round
read_db $::env(IRE_SCRATCH_INPUT)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]
set previous_path [ire_setting IRE_SCRATCH_PREVIOUS ""]
set previous_block NULL
if { $previous_path ne "" } {
  set previous [odb::dbDatabase_create]
  odb::read_db $previous $previous_path
  set previous_block [[$previous getChip] getBlock]
}
source $::env(IRE_SCRATCH_SETUP)
set touched [ire_read_names $::env(IRE_SCRATCH_NETS)]
set released [ire_read_names [ire_setting IRE_SCRATCH_RELEASED ""]]
ire_progress "read [$block getName]: [dict size $touched] touched, [dict size $released] released nets"

# Collect one wire's patches
# The path iterator skips the router's patch rectangles, so they are read
# from the raw encoding: a RECT entry and three operands, offsets from the
# last point of the path.
proc ire_wire_patches { wire } {
  set patches [list]
  set length [$wire length]
  for { set index 0 } { $index < $length } { incr index } {
    if { ([$wire getOpcode $index] & 31) == 14 } {
      lappend patches [list [$wire getData $index] [$wire getData [expr { $index + 1 }]] \
        [$wire getData [expr { $index + 2 }]] [$wire getData [expr { $index + 3 }]]]
    }
  }
  return $patches
}

# Turn one net's wire into special shapes
proc ire_hold_net { net } {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0

  # Copy segments and vias
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while { [$iterator getNextPath $path] } {
    while { [$iterator getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }

  # Copy patches
  set patches [ire_wire_patches $wire]
  if { [llength $patches] > 0 } {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set index 0
    while { 1 } {
      set opcode [$decoder next]
      if { $opcode == $odb::dbWireDecoder_END_DECODE } {
        break
      } elseif { $opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                               $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE] } {
        set layer [$decoder getLayer]
      } elseif { $opcode == $odb::dbWireDecoder_POINT } {
        lassign [$decoder getPoint] x y
      } elseif { $opcode == $odb::dbWireDecoder_POINT_EXT } {
        lassign [$decoder getPoint_ext] x y
      } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif { $opcode == $odb::dbWireDecoder_VIA } {
        set layer [[$decoder getVia] getTopLayer]
      } elseif { $opcode == $odb::dbWireDecoder_RECT } {
        lassign [lindex $patches $index] x1 y1 x2 y2
        odb::dbSBox_create $swire $layer [expr { $x + $x1 }] [expr { $y + $y1 }] \
          [expr { $x + $x2 }] [expr { $y + $y2 }] NONE
        incr index
        incr count
      }
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# Take one free net's wire and guides from the previous round
proc ire_take_previous { net previous_net } {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
  if { [$previous_net getWire] ne "NULL" } {
    set wire [odb::dbWire_create $net]
    $wire append [$previous_net getWire]
  }
  foreach guide [$previous_net getGuides] {
    set via_layer [$guide getViaLayer]
    if { $via_layer ne "NULL" } {
      set via_layer [$::tech findLayer [$via_layer getName]]
    }
    set copy [odb::dbGuide_create $net [$::tech findLayer [[$guide getLayer] getName]] $via_layer \
      [$guide getBox] [$guide isCongested]]
    $copy setIsConnectedToTerm [$guide isConnectedToTerm]
    $copy setIsJumper [$guide isJumper]
  }
}

# Hold every net that is not free
# Nets without wires, single-pin touched nets among them, become special
# too: the router stops on a net that no guide reaches.
set held [dict create]
set shapes 0
set single_pin 0
set from_previous 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set free [expr { [dict exists $touched $name] || [dict exists $released $name] }]
  if { $free && [$net getITermCount] + [$net getBTermCount] > 1 } {
    set previous_net [expr { $previous_block eq "NULL" ? "NULL" : [$previous_block findNet $name] }]
    if { $previous_net ne "NULL" && ![$previous_net isSpecial] } {
      ire_take_previous $net $previous_net
      incr from_previous
    } elseif { [dict exists $touched $name] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  if { [$net getWire] ne "NULL" } {
    if { [dict exists $touched $name] } {
      odb::dbWire_destroy [$net getWire]
    } else {
      incr shapes [ire_hold_net $net]
      dict set held $name 1
    }
  }
  if { [dict exists $touched $name] } {
    incr single_pin
  }
  $net clearGuides
  $net setSpecial
}
ire_progress "held [dict size $held] nets as $shapes special shapes; $from_previous free nets from\
  the previous round; $single_pin touched nets have a single pin"

# Clear the stored access points
# The router's writer stops with DRT-0300 (preferred access point not
# found) on pins that the odb gave access points and that now sit on
# special nets.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

# Route the touched nets globally
# Later rounds take the first round's guides.
if { $previous_block eq "NULL" } {
  global_route -allow_congestion -verbose
  ire_progress "global route done"
}

# Read a routing report's markers and the nets that they name
proc ire_read_markers { report } {
  set nets [dict create]
  set count 0
  if { [file exists $report] } {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if { [string match "violation type:*" $line] } {
        incr count
      } elseif { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
        # Split on blanks alone: net names hold backslashes and brackets
        foreach source [regexp -all -inline {\S+} $sources] {
          if { [string match net:* $source] } {
            dict set nets [string range $source 4 end] 1
          }
        }
      }
    }
    close $stream
  }
  return [list $count [dict keys $nets]]
}

# Route in detail
set iterations [ire_setting IRE_SCRATCH_ITERATIONS 64]
set report ${output}_drc.rpt
file delete $report
detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
lassign [ire_read_markers $report] violations marker_nets
ire_progress "detailed route ($iterations iterations): $violations violations"

# Repair antennas
# Only regular nets are checked, so only the free ones.
set antenna_rounds [ire_setting IRE_SCRATCH_ANTENNAS 0]
set antenna_margin [ire_setting IRE_SCRATCH_ANTENNA_MARGIN 10]
set antenna_round 0
# Note the cells before the repair
# Instance ids are reused after a cell is removed, so the new diodes are
# told by name.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
set antenna_nets [check_antennas]
while { $antenna_nets > 0 && $antenna_round < $antenna_rounds } {
  incr antenna_round
  repair_antennas $::ire_diode_cell -ratio_margin $antenna_margin
  file delete $report
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  lassign [ire_read_markers $report] violations marker_nets
  set antenna_nets [check_antennas]
  ire_progress "antenna round $antenna_round: $violations routing violations, $antenna_nets antenna nets"
}

# Write the result
# Held nets that markers name are the candidates for release.
set stream [open ${output}_result.txt w]
puts $stream "violations $violations"
puts $stream "antenna_nets $antenna_nets"
puts $stream "antenna_rounds $antenna_round"
foreach name $marker_nets {
  if { [dict exists $held $name] } {
    puts $stream "blocking $name [[$block findNet $name] getSigType]"
  }
}
foreach name [concat [dict keys $touched] [dict keys $released]] {
  puts $stream "net $name"
}
foreach inst [$block getInsts] {
  if { ![dict exists $cells_before [$inst getName]] } {
    puts $stream "cell [$inst getName]"
  }
}
close $stream
write_db $output.odb
ire_progress "wrote $output.odb"
