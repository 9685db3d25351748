# BIST read-back placement

# Move the BIST read-back flops and the gates that drive them to the middle
# of the SRAM band, equally far from the four banks' read registers. Global
# placement pulls them toward their pins at the north-west corner instead,
# through the north channel.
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

# Stack the flops in a block of columns around the middle, each with the
# gates of its cone beside it: the reset gate and the OR of the four banks.
# Left where global placement put them, those gates sat in the north
# channel's west half with their wires, which overflowed there (top trial on
# the bank read registers).
set moved 0
set gates 0
foreach inst [$block getInsts] {
  if { ![string match {u_bist/bist_dout*} [$inst getName]] } {
    continue
  }
  set column [expr {$moved % 4}]
  set row [expr {$moved / 4}]
  set x [expr {$center_x + round((($column - 2) * 24.0) * $dbu)}]
  set y [expr {$center_y + round((($row - 4) * 3.78) * $dbu)}]
  $inst setLocation $x $y
  incr moved

  # Walk the cone back through the unit's own gates
  set cone [list $inst]
  set seen [list $inst]
  set offset 0
  while { $cone != {} } {
    set cone [lassign $cone cell]
    foreach iterm [$cell getITerms] {
      if { [$iterm getIoType] != "INPUT" || [$iterm getNet] == "NULL" } {
        continue
      }
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver == "NULL" } {
        continue
      }
      set gate [$driver getInst]
      if { ![string match u_bist/* [$gate getName]] || [[$gate getMaster] isSequential] ||
           [lsearch -exact $seen $gate] >= 0 } {
        continue
      }
      lappend seen $gate
      lappend cone $gate
      incr offset
      $gate setLocation [expr {$x + round(4.8 * $offset * $dbu)}] $y
      incr gates
    }
  }
}
puts "Moved $moved BIST read-back flops and $gates gates of their cones to ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}])"
