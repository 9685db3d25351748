# Placement timing repair

# Move the BIST read-back logic into the SRAM band
source [file join [file dirname [info script]] readback.tcl]

# Move the core reset synchronizer and its spread copies to the middle of
# the SRAM band, below the clock trunk's roots. The copies reach every unit
# of the top and the four tiles, and placed in the south-west corner beside
# its pin the synchronizer's paths to the collector took 6.2 ns (top run
# r6). The wire from the port to its first stage is bounded at one period
# and takes about 2 ns from here. A fence this small stops global placement
# (GPL-0304), so the cells are moved after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set south_top 0
set north_bottom [[$block getDieArea] yMax]
set gap_lx 0
set gap_ux [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "ire_tile" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box yMin] < [[$block getDieArea] yMax] / 2 } {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
  if { [$box xMax] < [[$block getDieArea] xMax] / 2 } {
    set gap_lx [expr {max($gap_lx, [$box xMax])}]
  } else {
    set gap_ux [expr {min($gap_ux, [$box xMin])}]
  }
}
set reset_x [expr {($gap_lx + $gap_ux) / 2}]
set reset_y [expr {($south_top + $north_bottom) / 2 - round(60.0 * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
  if { [string match u_core_reset/* [$inst getName]] || [string match u_core_spread/* [$inst getName]] } {
    $inst setLocation [expr {$reset_x + ($moved % 4 - 2) * round(6.0 * $dbu)}] \
      [expr {$reset_y + ($moved / 4) * round(3.78 * $dbu)}]
    incr moved
  }
}
puts "Moved $moved core reset and spread cells to ([expr {$reset_x / $dbu}], [expr {$reset_y / $dbu}])"

# Rebuild the trees of the core reset and the test mode, which reach across
# the die, and split the BIST bus by SRAM row (trees.tcl). The test mode
# input is held by case analysis, so the flow gives it no port buffer; with
# none, 20 loads across the die saw a slew of 3.7 ns (top run r23).
source [file join [file dirname [info script]] trees.tcl]
ire_tree [$block findNet core_rst_n] core_rst_n
ire_tree [$block findNet ctrl_rst_n] ctrl_rst_n
set spread 0
foreach inst [$block getInsts] {
  if { [string match u_*_spread/* [$inst getName]] && [$inst findITerm Q] != "NULL" } {
    ire_tree [[$inst findITerm Q] getNet] reset_spread_[incr spread]
  }
}
ire_tree [ire_port_buffer test_mode] test_mode
ire_split_rows

# Put each clock gate beside the cell that drives its enable. The enable
# path has the period less the gate's setup and the 1.1 ns by which the
# gate's clock leads its registers; the DMA input's first gate stood 670 um
# from its enable logic and missed by 1.2 ns after the clock tree (top run
# r24, first attempt). The tree builder buffers the gated clock to the
# registers instead.
set gates_moved 0
set gates {}
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    continue
  }
  lappend gates $inst
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  lassign [$inst getLocation] gx gy
  if { abs($gx - $x) + abs($gy - $y) > round(50 * $dbu) } {
    $inst setLocation $x [expr {$y + round(3.78 * $dbu)}]
    incr gates_moved
  }
}
puts "Moved $gates_moved clock gates beside their enable drivers"

# Buffer long wires, which cross most of the die here, then repair setup at
# the slow corner on placement parasitics and legalize again. Hold waits for
# the clock tree: with ideal clocks the tiles' internal insertion delay reads
# as a hold miss at every tile input.
estimate_parasitics -placement
repair_design -max_wire_length 300 -slew_margin 20
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement 1000
check_placement

# Free the read-back nets that readback.tcl kept from this repair, since
# antenna repair must put its diodes on them
foreach net [$block getNets] {
  if { [string match readback_drive_*_net [$net getName]] } {
    $net setDoNotTouch 0
  }
}

# Hold the clock gates where they now stand. Legalization after the clock
# tree's repair moved the DMA input's first gate 670 um from its enable
# driver again (top run r24, second attempt).
foreach inst $gates {
  $inst setPlacementStatus FIRM
}

# Report the result
estimate_parasitics -placement
report_worst_slack -max
report_tns

# Connect the supplies of the cells added here
source $::env(FLOW_COMMON)/connect.tcl
