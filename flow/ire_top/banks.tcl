# Bank logic placement, after global placement
#
# Move each bank's cells into the pin channel that its two SRAMs face, over
# their width and 40 um either side. Global placement split a bank's address
# multiplexers from its address registers across the SRAM band, so that
# their nets and the repair buffers on them crossed the SRAMs (top run r23).
# Fences for the banks, which hold 236 cells each in 60,000 to 90,000 um2,
# made global placement diverge (GPL-0305, top run r24). Legalization follows
# in the resize and detailed placement steps.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_h [expr {round(3.78 * $dbu)}]

# The channels: between the lower SRAMs and the south tiles, and between
# the upper SRAMs and the north tiles
set sram_boxes {}
set tile_boxes {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_256x32_c2_bm_bist { lappend sram_boxes [$inst getBBox] }
    ire_tile { lappend tile_boxes [$inst getBBox] }
  }
}
set band_ly [tcl::mathfunc::min {*}[lmap box $sram_boxes { $box yMin }]]
set band_uy [tcl::mathfunc::max {*}[lmap box $sram_boxes { $box yMax }]]
set south_uy [tcl::mathfunc::max {*}[lmap box $tile_boxes { expr {[$box yMax] < $band_ly ? [$box yMax] : 0} }]]
set north_ly [tcl::mathfunc::min {*}[lmap box $tile_boxes { expr {[$box yMin] > $band_uy ? [$box yMin] : 1e12} }]]
set middle [expr {($band_ly + $band_uy) / 2}]

foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set lx {}
  set ux {}
  set upper {}
  foreach inst [$block getInsts] {
    if { [string match $bank/* [$inst getName]] && [[$inst getMaster] isBlock] } {
      lappend lx [[$inst getBBox] xMin]
      lappend ux [[$inst getBBox] xMax]
      lappend upper [expr {[[$inst getBBox] yMin] >= $middle}]
    }
  }
  if { [llength $lx] != 2 || [lindex $upper 0] != [lindex $upper 1] } {
    utl::error FLW 40 "Expected two SRAMs in one row in $bank."
  }
  # Keep three rows clear of the SRAMs' and tiles' pin edges
  if { [lindex $upper 0] } {
    set ly [expr {$band_uy + 3 * $row_h}]
    set uy [expr {$north_ly - 4 * $row_h}]
  } else {
    set ly [expr {$south_uy + 3 * $row_h}]
    set uy [expr {$band_ly - 4 * $row_h}]
  }
  set lx [expr {[tcl::mathfunc::min {*}$lx] - round(40 * $dbu)}]
  set ux [expr {[tcl::mathfunc::max {*}$ux] + round(40 * $dbu)}]
  set moved 0
  set kept 0
  foreach inst [$block getInsts] {
    if { ![string match $bank/* [$inst getName]] || [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$inst getLocation] x y
    set nx [expr {min(max($x, $lx), $ux)}]
    set ny [expr {min(max($y, $ly), $uy)}]
    if { $nx == $x && $ny == $y } {
      incr kept
      continue
    }
    if { $ny != $y } {
      # Spread the moved cells over the channel's rows
      set ny [expr {$ly + ($moved % max(1, ($uy - $ly) / $row_h)) * $row_h}]
    }
    $inst setLocation $nx $ny
    incr moved
  }
  puts [format "Moved %d of %d cells of %s into its channel (%.2f, %.2f) (%.2f, %.2f)" $moved \
    [expr {$moved + $kept}] $bank [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}] \
    [expr {$ux / double($dbu)}] [expr {$uy / double($dbu)}]]
}
