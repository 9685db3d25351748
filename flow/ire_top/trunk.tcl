# Top clock trunk, built before the clock tree
#
# clk_core enters at the middle of the south edge, in the channel between the
# tile columns. A root buffer at the channel's mouth drives one trunk net
# across the SRAM band, and the trunk feeds four kinds of branch:
#
#   - one buffer for each tile column, in the gap between its two SRAMs
#     halfway across the band, driving the clock pins of the column's north
#     and south tile, which face the band from either side;
#   - one buffer for the clock pins (A_CLK and A_BIST_CLK) of each column's
#     four SRAMs, beside it;
#   - three buffers at the middle of the band, the roots of the trees that
#     the tree builder grows to the top's own registers, to the BIST
#     read-back registers and to the clock gates. Below each gate it grows
#     a tree of the gate's own. The read-back registers sit next to the
#     tree's root (readback.tcl), and on the register tree they were clocked
#     0.6 ns before the SRAMs whose data they take (top run r6); on a tree
#     of their own they are balanced with the rest.
#
# The tree builder does not balance the gated trees against each other when
# it is handed the nets one by one, so clock.tcl delays each gate and the
# register root after the tree is built until their registers meet. The
# tiles hold about 1.7 ns of their own tree, and the SRAMs none, so the tile
# and SRAM branches are delayed too, until they meet the top's registers. clk_ctrl gets a root buffer of its own at
# its pin, whose input is delayed the same way.

set block [ord::get_db_block]
set ::ire_dbu [$block getDbUnitsPerMicron]

# Create a clock buffer at (x, y) um between an input net and a new net
proc ire_clock_buffer { name master x y in_net out_name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $out_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x * $::ire_dbu)}] [expr {round($y * $::ire_dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Move a list of sink pins onto a net
proc ire_move_sinks { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc ire_um { value } {
  expr {double($value) / $::ire_dbu}
}

# Sort the sinks of clk_core
set port_net [[$block findBTerm clk_core] getNet]
set tile_pins {}
set sram_pins {}
set register_pins {}
set gate_pins {}
set readback_pins {}
foreach iterm [$port_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  switch -glob [[[$iterm getInst] getMaster] getName] {
    ire_tile { lappend tile_pins $iterm }
    RM_IHPSG13_* { lappend sram_pins $iterm }
    sg13g2_*lgcp* { lappend gate_pins $iterm }
    default {
      if { [string match u_bist/bist_dout* [[$iterm getInst] getName]] } {
        lappend readback_pins $iterm
      } else {
        lappend register_pins $iterm
      }
    }
  }
}
if { [llength $tile_pins] != 4 || [llength $sram_pins] != 16 } {
  utl::error FLW 30 "clk_core reaches [llength $tile_pins] tile pins and [llength $sram_pins] SRAM pins, not 4 and 16."
}

# The band lies between the south tiles' top edge and the north tiles'
# bottom edge
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  if { [$box yMin] < [[$block getDieArea] yMax] / 2 } {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set band_y [ire_um [expr {($south_top + $north_bottom) / 2}]]
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [ire_um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

# Root at the channel's mouth, 30 um into the south pin channel
set root [ire_clock_buffer clk_trunk_root sg13g2_buf_16 $pin_x [expr {[ire_um $south_top] + 30.0}] \
  $port_net clk_trunk]
set trunk [[$root findITerm X] getNet]

# Register and clock gate tree roots at the middle of the band
set register_root [ire_clock_buffer clk_register_root sg13g2_buf_16 $pin_x $band_y $trunk clk_registers]
ire_move_sinks $register_pins [[$register_root findITerm X] getNet]
set readback_root [ire_clock_buffer clk_readback_root sg13g2_buf_16 $pin_x [expr {$band_y - 16.0}] $trunk \
  clk_readback]
ire_move_sinks $readback_pins [[$readback_root findITerm X] getNet]
set gate_root [ire_clock_buffer clk_gate_root sg13g2_buf_16 $pin_x [expr {$band_y + 8.0}] $trunk clk_gates]
ire_move_sinks $gate_pins [[$gate_root findITerm X] getNet]

# Tile and SRAM branches, one pair for each column, at the x of the column's
# tile clock pins
set ::ire_branches {}
set columns {}
foreach iterm $tile_pins {
  dict lappend columns [lindex [$iterm getAvgXY] 1] $iterm
}
foreach x [lsort -integer [dict keys $columns]] side {west east} {
  set column_x [ire_um $x]
  set tile_buffer [ire_clock_buffer clk_tile_${side}_buffer sg13g2_buf_16 $column_x $band_y $trunk \
    clk_tile_${side}]
  ire_move_sinks [dict get $columns $x] [[$tile_buffer findITerm X] getNet]
  set srams {}
  foreach iterm $sram_pins {
    set sram_x [ire_um [lindex [$iterm getAvgXY] 1]]
    if { abs($sram_x - $column_x) < 640.0 } {
      lappend srams $iterm
    }
  }
  if { [llength $srams] != 8 } {
    utl::error FLW 31 "Found [llength $srams] SRAM clock pins in the $side column, not 8."
  }
  set sram_buffer [ire_clock_buffer clk_sram_${side}_buffer sg13g2_buf_8 $column_x [expr {$band_y - 8.0}] \
    $trunk clk_sram_${side}]
  ire_move_sinks $srams [[$sram_buffer findITerm X] getNet]
  lappend ::ire_branches $tile_buffer $sram_buffer
  puts [format "Clock branch %s: tiles and SRAMs from (%.2f, %.2f)" $side $column_x $band_y]
}

# clk_ctrl root beside its pin
set ctrl_net [[$block findBTerm clk_ctrl] getNet]
set ctrl_box [[$block findBTerm clk_ctrl] getBBox]
set ctrl_sinks [lmap iterm [$ctrl_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
set ctrl_root [ire_clock_buffer clk_ctrl_root sg13g2_buf_8 \
  [ire_um [$ctrl_box xMin]] [expr {[ire_um $south_top] + 30.0}] $ctrl_net clk_ctrl_tree]
ire_move_sinks $ctrl_sinks [[$ctrl_root findITerm X] getNet]

# The tree builder grows only the register tree, the clk_ctrl tree and the
# nets behind clock gates
set tree_nets [list clk_registers clk_readback clk_gates clk_ctrl_tree]
foreach inst [$block getInsts] {
  if { [string match sg13g2_*lgcp* [[$inst getMaster] getName]] } {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "]]]
puts "Clock trunk built; the tree builder grows [llength $tree_nets] nets"

# Clock buffers that the tree builder puts inside a fence join the fence's
# group, so that legalization keeps them beside their registers instead of
# pushing them out across the strip's edge. The stock tree step also
# legalizes without the placement step's displacement limit, which cells
# over the tiles need (config.mk).
proc ire_join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock] } {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box [$region getBoundaries] {
        if { $x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax] } {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
  puts "ire_join_fences: $joined cells joined their fence"
}
if { [info commands ire_stock_detailed_placement] == "" } {
  rename detailed_placement ire_stock_detailed_placement
  proc detailed_placement { args } {
    ire_join_fences
    if { [lsearch -exact $args -max_displacement] < 0 } {
      lappend args -max_displacement 1000
    }
    ire_stock_detailed_placement {*}$args
  }
}
