# Port buffer placement, after global placement
#
# Put each port's buffer beside its pin. Global placement drew the BIST
# port buffers 800 um down the west strip, toward the SRAM band, while the
# BIST registers they feed stayed beside the pins at the north edge, so
# each port net ran down the strip and back up. The strip's vertical tracks
# then overflowed and global routing spilled over the north-west tile,
# where only TopMetal1 is free (top run r24, second attempt). Legalization
# follows in the resize and detailed placement steps; it kept the buffers
# out of the west strip's fence and put them back 800 um down the strip
# until they joined its group (top run r24, third attempt).

set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
set grouped 0
set reach [expr {round(30 * [$block getDbUnitsPerMicron])}]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" || [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] ||
       ![regexp {^(input|output)[0-9]+$} [$inst getName]] } {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  # A buffer beside a fenced strip joins the strip's group, or legalization
  # pushes it out of the fence, down into the pin channels
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region == "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      if { $x >= [$box xMin] - $reach && $x <= [$box xMax] + $reach &&
           $y >= [$box yMin] - $reach && $y <= [$box yMax] + $reach } {
        set x [expr {min(max($x, [$box xMin]), [$box xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max($y, [$box yMin]), [$box yMax] - [[$inst getMaster] getHeight])}]
        $group addInst $inst
        incr grouped
        break
      }
    }
  }
  $inst setLocation $x $y
  incr moved
}
puts "Moved $moved port buffers beside their pins, $grouped of them into a fence"
