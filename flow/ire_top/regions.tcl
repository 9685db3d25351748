# Region utilization

read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the tiles and SRAMs, and split the tiles into rows by the band's middle
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] == "ire_tile" } {
    lappend tiles [$inst getBBox]
  } elseif { [$master isBlock] } {
    lappend srams [$inst getBBox]
  }
}
set sram_ly [tcl::mathfunc::min {*}[lmap box $srams { $box yMin }]]
set sram_uy [tcl::mathfunc::max {*}[lmap box $srams { $box yMax }]]
set middle [expr {($sram_ly + $sram_uy) / 2}]
set tile_lx [tcl::mathfunc::min {*}[lmap box $tiles { $box xMin }]]
set tile_ux [tcl::mathfunc::max {*}[lmap box $tiles { $box xMax }]]
set north_ly [tcl::mathfunc::min {*}[lmap box $tiles { expr {[$box yMin] > $middle ? [$box yMin] : 1e12} }]]
set south_uy [tcl::mathfunc::max {*}[lmap box $tiles { expr {[$box yMax] < $middle ? [$box yMax] : -1} }]]
set core [$block getCoreArea]

# Define the regions between the macros
set regions [list \
  "west strip"         [list [$core xMin] [$core yMin] $tile_lx [$core yMax]] \
  "east strip"         [list $tile_ux [$core yMin] [$core xMax] [$core yMax]] \
  "north pin channel"  [list $tile_lx $sram_uy $tile_ux $north_ly] \
  "SRAM band"          [list $tile_lx $sram_ly $tile_ux $sram_uy] \
  "south pin channel"  [list $tile_lx $south_uy $tile_ux $sram_ly]]

# Return the overlap area of two boxes given as lists, in dbu squared
proc overlap { a b } {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  set dx [expr {min($aux, $bux) - max($alx, $blx)}]
  set dy [expr {min($auy, $buy) - max($aly, $bly)}]
  if { $dx <= 0 || $dy <= 0 } {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

# Count the free row area of each region, less full placement blockages
set rows [lmap row [$block getRows] { set box [$row getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set blockages {}
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 || [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set free {}
array set used {}
array set count {}
foreach {name box} $regions {
  set free($name) 0.0
  set used($name) 0.0
  set count($name) 0
  foreach row $rows {
    set free($name) [expr {$free($name) + [overlap $row $box]}]
    foreach blockage $blockages {
      lassign $row rlx rly rux ruy
      lassign $blockage klx kly kux kuy
      set both [list [expr {max($rlx, $klx)}] [expr {max($rly, $kly)}] [expr {min($rux, $kux)}] [expr {min($ruy, $kuy)}]]
      set free($name) [expr {$free($name) - [overlap $both $box]}]
    }
  }
}

# Add each standard cell to the region that holds its center
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match *fill* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name region} $regions {
    lassign $region lx ly ux uy
    if { $x >= $lx && $x < $ux && $y >= $ly && $y < $uy } {
      set used($name) [expr {$used($name) + double([$box getDX]) * [$box getDY]}]
      incr count($name)
      break
    }
  }
}

# Print the table
set out [open $::env(REPORTS_DIR)/$::env(REPORT_STAGE)_regions.txt w]
set header [format "%-18s %17s %12s %12s %8s %7s" region "size (um)" "rows (um2)" "cells (um2)" cells util]
foreach channel [list stdout $out] {
  puts $channel "Region utilization at $::env(REPORT_STAGE)"
  puts $channel $header
}
foreach {name box} $regions {
  lassign $box lx ly ux uy
  set size [format "%.1f x %.1f" [expr {($ux - $lx) / double($dbu)}] [expr {($uy - $ly) / double($dbu)}]]
  set rows_um2 [expr {$free($name) / $dbu / $dbu}]
  set cells_um2 [expr {$used($name) / $dbu / $dbu}]
  set line [format "%-18s %17s %12.0f %12.0f %8d %6.1f%%" $name $size $rows_um2 $cells_um2 $count($name) \
    [expr {$rows_um2 > 0 ? 100 * $cells_um2 / $rows_um2 : 0}]]
  foreach channel [list stdout $out] {
    puts $channel $line
  }
}
close $out
