# Tile and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Find the tiles and the SRAMs by master
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    ire_tile { lappend tiles $inst }
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend srams $inst }
  }
}
if { [llength $tiles] != 4 || [llength $srams] != 8 } {
  utl::error FLW 10 "Expected 4 tiles and 8 SRAMs, found [llength $tiles] and [llength $srams]."
}
set tiles [lmap name [lsort -dictionary [lmap tile $tiles { $tile getName }]] { $block findInst $name }]

# Pair each SRAM with the tile input that its read data drives
array set sram_of {}
foreach sram $srams {
  foreach iterm [[[$sram findITerm {A_DOUT[0]}] getNet] getITerms] {
    set sink [$iterm getInst]
    if { [[$sink getMaster] getName] == "ire_tile" } {
      set port [string range [[$iterm getMTerm] getName] 0 4]
      set sram_of([$sink getName],$port) $sram
    }
  }
}

# Put the tiles in two rows, lane order west to east, north row first.
# The south row is mirrored so that its pin edge faces the SRAM band.
set column_x [list [expr {$core_lx + $::west_w}] \
  [expr {$core_lx + $::west_w + $::tile_w + $::column_gap}]]
set north_y [expr {$core_uy - $::tile_h}]
set south_y $core_ly

# Stack the SRAM rows in the band: the lower row upright with its pins
# facing down, the upper row flipped with its pins facing up
set lower_sram_y [expr {$south_y + $::tile_h + $::pin_channel}]
set upper_sram_y [expr {$lower_sram_y + $::sram_h}]

foreach tile $tiles index {0 1 2 3} {
  set x [lindex $column_x [expr {$index % 2}]]
  if { $index < 2 } {
    set tile_y $north_y
    set tile_orient R0
    set sram_y $upper_sram_y
    set sram_orient MX
  } else {
    set tile_y $south_y
    set tile_orient MX
    set sram_y $lower_sram_y
    set sram_orient R0
  }
  place_macro -macro_name [$tile getName] -location [list $x $tile_y] \
    -orientation $tile_orient -exact

  # Put each SRAM under the tile pins that take its read data
  foreach port {smp_a smp_b} offset [list $::sram_a_x $::sram_b_x] {
    set key [$tile getName],$port
    if { ![info exists sram_of($key)] } {
      utl::error FLW 11 "No SRAM drives $key."
    }
    place_macro -macro_name [$sram_of($key) getName] -location [list [expr {$x + $offset}] $sram_y] \
      -orientation $sram_orient -exact
  }
  puts [format "Tile %s at (%.2f, %.2f) %s, SRAMs %s and %s" [$tile getName] $x $tile_y \
    $tile_orient [$sram_of([$tile getName],smp_a) getName] [$sram_of([$tile getName],smp_b) getName]]
}

# Keep cells off the macro edges, 10.08 um at the sides and three rows at
# the pin edges. The SRAM and tile pins then keep room on Metal2 and Metal3
# to leave their edge, and the 20 um gap between the two SRAMs of a pair
# holds no cell whose wires would squeeze between them. The placers read no
# halo from set_macro_halo, so the rows are cut around each macro instead.
# Blockages there would count against the collector's fence in global
# placement (GPL-0301). The floorplan check reads the same margins from
# MACRO_PLACE_HALO.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Keep cells out of the channel between the tile columns, which carries
# only the clock trunk and power
set gap_lx [expr {[lindex $column_x 0] + $::tile_w}]
set gap_ux [lindex $column_x 1]
create_blockage -region [list $gap_lx $south_y $gap_ux [expr {$south_y + $::tile_h}]]
create_blockage -region [list $gap_lx $north_y $gap_ux $core_uy]

# Fence the collector into the east strip, below the AXI4-Lite pins and
# clear of the result pins' buffers on the east edge. Left free, the placer
# spreads its FIFO over the pin channels and the SRAM band, and the FIFO's
# wires then cross the SRAMs on Metal5 and TopMetal1, the only layers free
# there. The top 250 um of the strip is left to the registers.
set fence_lx [expr {$core_lx + $::site_w * ceil(([lindex $column_x 1] + $::tile_w + $halo_x - $core_lx) / $::site_w)}]
set fence_ux [expr {$core_lx + $::site_w * floor(($core_ux - 14.4 - $core_lx) / $::site_w)}]
set fence_uy [expr {$core_ly + $::row_h * floor(($core_uy - 250.0 - $core_ly) / $::row_h)}]
set region [odb::dbRegion_create $block collector]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_lx * $dbu)}] [expr {round($core_ly * $dbu)}] \
  [expr {round($fence_ux * $dbu)}] [expr {round($fence_uy * $dbu)}]
set group [odb::dbGroup_create $region collector]
set fenced 0
foreach inst [$block getInsts] {
  if { [string match u_collector/* [$inst getName]] } {
    $group addInst $inst
    incr fenced
  }
}
puts [format "Fenced %d collector cells into (%.2f, %.2f) (%.2f, %.2f)" $fenced $fence_lx $core_ly $fence_ux $fence_uy]

# Fence the DMA input, the read sequencer and the BIST port into the west
# strip, clear of the port buffers along its edges. They drive both pin
# channels, and placed in a channel their nets cross the SRAM band over the
# SRAMs. The BIST read-back registers and their OR gates stay free, since
# they are moved into the band after placement.
set readback {}
foreach inst [$block getInsts] {
  if { ![string match u_bist/bist_dout* [$inst getName]] } {
    continue
  }
  set cone [list $inst]
  while { $cone != {} } {
    set cone [lassign $cone cell]
    lappend readback $cell
    foreach iterm [$cell getITerms] {
      if { [$iterm getIoType] != "INPUT" || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver != "NULL" && [string match u_bist/* [[$driver getInst] getName]] &&
           ![[[$driver getInst] getMaster] isSequential] && [lsearch -exact $readback [$driver getInst]] < 0 } {
        lappend cone [$driver getInst]
      }
    }
  }
}
# The reset copies that serve only the read-back cells go with them
foreach inst [$block getInsts] {
  if { ![string match u_bist/u_reset_copies/* [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set loads 0
  set outside 0
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
      incr loads
      if { [lsearch -exact $readback [$iterm getInst]] < 0 } {
        incr outside
      }
    }
  }
  if { $loads > 0 && $outside == 0 } {
    lappend readback $inst
  }
}

set fence_lx [expr {$core_lx + 20 * $::site_w}]
set fence_ux [expr {$core_lx + $::site_w * floor(($::west_w - $halo_x) / $::site_w)}]
set fence_ly [expr {$core_ly + 4 * $::row_h}]
set fence_uy [expr {$core_ly + $::row_h * floor(($core_uy - 15.0 - $core_ly) / $::row_h)}]
set region [odb::dbRegion_create $block west]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($fence_lx * $dbu)}] [expr {round($fence_ly * $dbu)}] \
  [expr {round($fence_ux * $dbu)}] [expr {round($fence_uy * $dbu)}]
set group [odb::dbGroup_create $region west]
set fenced 0
foreach inst [$block getInsts] {
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit in {u_dma_in u_read_seq u_bist} && [lsearch -exact $readback $inst] < 0 } {
    $group addInst $inst
    incr fenced
  }
}
puts [format "Fenced %d cells into the west strip, (%.2f, %.2f) (%.2f, %.2f), and left %d read-back cells free" \
  $fenced $fence_lx $fence_ly $fence_ux $fence_uy [llength $readback]]
