# Top floorplan

source $::env(FLOW_COMMON)/geometry.tcl

# Remove the synthesis buffers before sizing
remove_buffers

# Insert scan flops
source [file join [file dirname [info script]] scan.tcl]

# Share each tie cell among at most eight pins, taken in name order so that
# the bits of one register share one. The stock flow would give each reset
# pin of a flop without reset a tie of its own, over 2,000 cells here.
set block [ord::get_db_block]
set added 0
foreach {cell port} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $cell } {
      continue
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if { $net == "NULL" } {
      continue
    }
    set loads [lsort -command { apply {{a b} {
      string compare [[$a getInst] getName] [[$b getInst] getName] }} } \
      [lsearch -all -inline -not -exact [$net getITerms] $output]]
    set first [expr {8 - [llength [$net getBTerms]]}]
    for {set start $first} {$start < [llength $loads]} {incr start 8} {
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$start"]
      set copy_net [odb::dbNet_create $block "[$net getName]_$start"]
      [$copy findITerm $port] connect $copy_net
      foreach load [lrange $loads $start [expr {$start + 7}]] {
        $load disconnect
        $load connect $copy_net
      }
      incr added
    }
  }
}
puts "Shared tie cells: $added added"

# Sum the cell area of the units that each strip holds
set dbu [$block getDbUnitsPerMicron]
set west_units {u_dma_in u_read_seq u_feeder u_bist u_core_reset}
set east_units {u_collector u_regs u_ctrl_reset}
set west_area 0.0
set east_area 0.0
set other_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [lindex [split [$inst getName] "/."] 0]
  if { [lsearch -exact $west_units $unit] >= 0 } {
    set west_area [expr {$west_area + $area}]
  } elseif { [lsearch -exact $east_units $unit] >= 0 } {
    set east_area [expr {$east_area + $area}]
  } else {
    set other_area [expr {$other_area + $area}]
  }
}

# Read the tile outline from its abstract
set tile_master [[ord::get_db] findMaster ire_tile]
set ::tile_w [expr {[$tile_master getWidth] / double($dbu)}]
set ::tile_h [expr {[$tile_master getHeight] / double($dbu)}]
set ::sram_h [expr {[$::sram_master getHeight] / double($::sram_dbu)}]

# Stack the rows: south tiles, pin channel, two SRAM rows, pin channel,
# north tiles. Each pin channel is a whole number of rows.
set ::row_h 3.78
set ::site_w 0.48
set ::margin_x 4.8
set ::margin_y 3.78
set band_rows [expr {int(ceil(2 * $::sram_h / $::row_h))}]

# Give both pin channels 26 rows. Besides the tiles' lanes, each channel
# takes the BIST bus to its row of SRAMs and the banks' logic for them. At
# 18 rows the north channel's west half overflowed by 166 tracks at global
# route (top run r16), and so did the south channel, by 254 tracks over 219
# cells, once the BIST bus was split by row and the banks kept to their
# channels (top run r24, fifth attempt).
set ::pin_channel [expr {26 * $::row_h}]
set ::north_channel [expr {26 * $::row_h}]
set core_h [expr {2 * $::tile_h + $::pin_channel + $::north_channel + $band_rows * $::row_h}]

# Size each strip from its cells at a share of the rows it spans, leaving
# room for the clock tree, repair buffers and the pin fan-in.
# The west strip is sized at 22%: it also carries the BIST bus from
# its registers by the north pins down to both SRAM rows, the read-back up
# to the pins and the DMA input's nets to both channels. At 45% its vertical
# tracks overflowed by up to a quarter over 600 um of its height, spilling
# the routes over the north-west tile (top run r24, fourth attempt); at 30%,
# 40 to 70 global-route cells still overflowed where the strip meets the
# north channel, and global routing did not converge in 300 rounds (top run
# r24, sixth attempt).
# The east strip is sized at 30%. Its collector fence leaves out the top
# 250 um and the margins, so at 45% the fence was 72% full at global
# placement, and the strip held 9,270 of the 14,451 violations of the draft
# route, its detailed routing stalling there after the ECO (top run r27). At
# 30% the fence is 41% full; with placement density 0.60 the collector
# still packed to 55-60% over the strip's middle, and the draft left 6,326
# violations there (top run r28, first attempt). The placement density is
# lowered as well (config.mk).
# From RTL freeze the widths are the design's, as sized on top run r28 (west
# 58,926 um2, east 120,571 um2), so that the outline, the macro places and
# the power grid stay put when the cell area moves a little.
set ::west_w 152.16
set ::east_w 228.00
puts [format "West strip at %.0f%%, east strip at %.0f%% of their rows" \
  [expr {100 * $west_area / $::west_w / $core_h}] [expr {100 * $east_area / $::east_w / $core_h}]]

# Check that the north pins still fit their strip, at one pin every 0.48 um
# (Metal2 and Metal4 in turn) and 10 um to spare
set bist_pins [llength [get_ports bist_*]]
set axi_pins [llength [get_ports axi_*]]
if { $bist_pins * $::site_w + 10 > $::west_w || $axi_pins * $::site_w + 10 > $::east_w } {
  error "the north pins no longer fit the strips"
}

# Keep the channel between the tile columns narrow: clock trunk and power only
set ::column_gap 28.8
set core_w [expr {$::west_w + 2 * $::tile_w + $::column_gap + $::east_w}]

set die_w [expr {$core_w + 2 * $::margin_x}]
set die_h [expr {$core_h + 2 * $::margin_y}]
set ::env(DIE_AREA) [list 0 0 $die_w $die_h]
set ::env(CORE_AREA) [list $::margin_x $::margin_y [expr {$die_w - $::margin_x}] [expr {$die_h - $::margin_y}]]

puts [format "Top outline %.2f x %.2f um, aspect %.2f" $die_w $die_h [expr {$die_w / $die_h}]]
puts [format "West strip %.2f um for %.0f um2, east strip %.2f um for %.0f um2, %.0f um2 elsewhere" \
  $::west_w $west_area $::east_w $east_area $other_area]
puts [format "Tile %.2f x %.2f um, pin channels %.2f um south and %.2f um north" $::tile_w $::tile_h \
  $::pin_channel $::north_channel]
