# Tile routing

# Reserve more of Metal2, where the cells' pins are reached, than of the
# upper layers. Crowding Metal2 slows detailed routing most. Metal3 is the
# tile's only horizontal routing layer, and with 15% reserved the global
# router met an overflow of one track in about a hundred cells along the
# middle of the tile, where the median and residual data cross (tile run
# t8), so it keeps 5%.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.05
set_global_routing_layer_adjustment Metal4 0.15

# Keep the double-spacing rule only on the tree's upper nets, which drive
# buffers. The leaf nets, over 700 of them, each drive up to eight
# registers over a few tens of microns, and their rule cost the horizontal
# tracks that overflowed in tile run t8.
set leaf_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] != "CLOCK" || [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  set leaf 1
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} } {
      set leaf 0
      break
    }
  }
  if { $leaf } {
    $net setNonDefaultRule NULL
    incr leaf_nets
  }
}
puts "Default spacing on $leaf_nets leaf clock nets"
set_routing_layers -signal Metal2-Metal4 -clock Metal3-Metal4

# Antenna diodes at the tile's inputs
# The top reads the tile through an abstract that has no antenna figures, so
# the top's router does not see the gates inside the tile that its wires
# charge. A diode beside each cell that an input port drives protects them,
# whatever the top routes to the pin.
proc ire_input_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] != "INPUT"} {
      continue
    }
    set net [$bterm getNet]
    if {[lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set diode [odb::dbInst_create $block $master "ire_input_diode_$count"]
      $diode setLocation {*}[[$iterm getInst] getLocation]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr count
    }
  }
  puts "ire_input_diodes: $count diodes at the tile's inputs"
}
ire_input_diodes
detailed_placement
check_placement
global_connect
