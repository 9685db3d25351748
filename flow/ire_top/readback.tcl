# BIST read-back placement

# Move the BIST read-back flops and the gates that drive them to the middle
# of the SRAM band, equally far from all eight SRAMs. The SRAMs'
# clock-to-DOUT leaves about 1.5 ns for the select, the OR of the four pairs
# and the wire, and global placement pulls these flops toward their pins
# at the north-west corner instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the widest gap between SRAMs in the upper row, and its middle
set srams [lsort -integer -index 0 [lmap inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "RM_IHPSG13_1P_256x32_c2_bm_bist" } { continue }
  set box [$inst getBBox]
  list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set top_y [tcl::mathfunc::max {*}[lmap sram $srams { lindex $sram 3 }]]
set upper [lmap sram $srams { expr {[lindex $sram 3] == $top_y ? $sram : [continue]} }]
set gap 0
foreach left [lrange $upper 0 end-1] right [lrange $upper 1 end] {
  if { [lindex $right 0] - [lindex $left 1] > $gap } {
    set gap [expr {[lindex $right 0] - [lindex $left 1]}]
    set center_x [expr {([lindex $right 0] + [lindex $left 1]) / 2}]
  }
}
set center_y [lindex [lindex $upper 0] 2]

# Stack the flops and their drivers in a block of columns around the middle
set moved 0
foreach inst [$block getInsts] {
  if { ![string match {u_bist/bist_dout*} [$inst getName]] } {
    continue
  }
  set driver [[[[$inst findITerm D] getNet] getFirstOutput] getInst]
  set column [expr {$moved % 4}]
  set row [expr {$moved / 4}]
  set x [expr {$center_x + round((($column - 2) * 24.0) * $dbu)}]
  set y [expr {$center_y + round((($row - 4) * 3.78) * $dbu)}]
  $inst setLocation $x $y
  $driver setLocation [expr {$x + round(12.0 * $dbu)}] $y
  incr moved
}
puts "Moved $moved BIST read-back flops to ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}])"
