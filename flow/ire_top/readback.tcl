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
set ::readback_cells {}
foreach inst [$block getInsts] {
  if { ![string match {u_bist/bist_dout*} [$inst getName]] } {
    continue
  }
  lappend ::readback_cells $inst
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
      lappend ::readback_cells $gate
      incr offset
      $gate setLocation [expr {$x + round(4.8 * $offset * $dbu)}] $y
      incr gates
    }
  }
}

# Bring along the reset copies that serve only these cones, leaving out
# their scan data pins
set copies 0
foreach inst [$block getInsts] {
  if { ![string match {u_bist/u_reset_copies/*} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" } {
      lappend loads [$iterm getInst]
    }
  }
  set inside [expr {$loads != {}}]
  foreach load $loads {
    if { [lsearch -exact $::readback_cells $load] < 0 } {
      set inside 0
    }
  }
  if { !$inside } {
    continue
  }
  $inst setLocation [expr {$center_x - round(60.0 * $dbu)}] [expr {$center_y + round(($copies - 2) * 3.78 * $dbu)}]
  incr copies
}
puts "Moved $moved BIST read-back flops, $gates gates of their cones and $copies reset copies to ([expr {$center_x / $dbu}], [expr {$center_y / $dbu}])"

# Drive each bank's read register output through a strong buffer beside it,
# and keep the long net to the band's middle free of repair buffers. With a
# buffer every 300 um, as repair placed them, the 128 nets had to pass
# through the pin channels' rows, and global routing overflowed in the north
# channel's west half; unbuffered, they may cross over the SRAMs on Metal5.
set driven 0
foreach inst [$block getInsts] {
  if { ![string match {u_bank*/bist_dout*} [$inst getName]] || ![[$inst getMaster] isSequential] } {
    continue
  }
  set net [[$inst findITerm Q] getNet]
  set loads [lmap iterm [$net getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] != "SCD" ? $iterm : [continue]}
  }]
  if { $loads == {} } {
    continue
  }
  set name readback_drive_[incr driven]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set long [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $long
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $long
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x + round(6.0 * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  $long setDoNotTouch 1
}
puts "Drove $driven bank read register outputs through sg13g2_buf_16"
