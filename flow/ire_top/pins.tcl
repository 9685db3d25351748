# Top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::die_w [expr {[$die xMax] / double($dbu)}]
set ::die_h [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]

# Return the bits of a port, lowest index first
proc port_bits { name } {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set bit [$bterm getName]
    if { $bit == $name } {
      lappend bits [list 0 $bit]
    } elseif { [regexp "^$name\\\[(\\d+)\\\]\$" $bit -> index] } {
      lappend bits [list $index $bit]
    }
  }
  if { $bits == {} } {
    utl::error FLW 20 "Port $name not found."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Return the bits of several ports, in the order given
proc ports { args } {
  set bits {}
  foreach name $args {
    lappend bits {*}[port_bits $name]
  }
  return $bits
}

# Place pins in a row along one edge, from a start point with a step (um)
# that may be negative, cycling through the layers given
proc place_row { pins edge start step layers } {
  set position $start
  set count 0
  foreach pin $pins {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_w $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_h] }
    }
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    place_pin -pin_name $pin -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
    incr count
  }
}

# Center the links on the boundary between the two SRAM rows, where the
# pin channels start. The north tiles' lanes lie above it.
set band_y [expr {$core_ly + $::tile_h + $::pin_channel + $::sram_h}]
set link_pitch 1.26

# Put the DMA link on the west, lane 0 at the top, and the frame code above it
set dma [ports dma_valid dma_ready dma_sof dma_data]
set dma_top [expr {$band_y + $link_pitch * ([llength $dma] - 1) / 2}]
place_row $dma west $dma_top -$link_pitch Metal3
place_row [ports code_valid code_phase] west [expr {$dma_top + 4 * $link_pitch}] $link_pitch Metal3

# Put the result link on the east
set results [ports res_valid res_ready res_data]
place_row $results east [expr {$band_y + $link_pitch * ([llength $results] - 1) / 2}] \
  -$link_pitch Metal3

# Put SRAM BIST at the west end of the north edge, over the west strip,
# and AXI4-Lite at the east end, over the east strip. Each group alternates
# Metal2 and Metal4 to fit in its strip.
set bist [ports bist_en bist_ack bist_sel bist_men bist_wen bist_ren bist_addr bist_din bist_bm bist_dout]
place_row $bist north [expr {$core_lx + 1.44}] 0.48 {Metal2 Metal4}
set axi [ports axi_awvalid axi_awready axi_awaddr axi_wvalid axi_wready axi_wdata axi_wstrb \
  axi_bvalid axi_bready axi_bresp axi_arvalid axi_arready axi_araddr axi_rvalid axi_rready \
  axi_rdata axi_rresp]
place_row [lreverse $axi] north [expr {$core_ux - 1.44}] -0.48 {Metal2 Metal4}

# Put the core clock at the foot of the channel between the tile columns
set clock_x [expr {$core_lx + $::west_w + $::tile_w + $::column_gap / 2}]
place_row [ports clk_core] south $clock_x 0 Metal4

# Put the core reset, the test controls and the chains of the top and the
# west tiles under the west strip
set chain_bits {}
foreach first {32 0 16} {
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend chain_bits "scan_in\[$bit\]"
  }
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend chain_bits "scan_out\[$bit\]"
  }
}
place_row [concat [ports rst_core_n test_mode scan_en] $chain_bits] south \
  [expr {$core_lx + 1.44}] 0.48 {Metal2 Metal4}

# Put the control clock, its reset and the east tiles' chains under the
# east strip, at its west end
set chain_bits {}
foreach first {8 24} {
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend chain_bits "scan_in\[$bit\]"
  }
  for {set bit $first} {$bit < $first + 8} {incr bit} {
    lappend chain_bits "scan_out\[$bit\]"
  }
}
place_row [concat [ports clk_ctrl rst_ctrl_n] $chain_bits] south \
  [expr {$core_ux - $::east_w + 4.8}] 0.48 {Metal2 Metal4}

# Check that no port was left out
set placed 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] != "SIGNAL" } {
    continue
  }
  if { [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 21 "Pin [$bterm getName] has no place."
  }
  incr placed
}
puts "Placed $placed pins"
