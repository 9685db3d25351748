# Tile and SRAM geometry

# Each tile's two SRAMs lie side by side under it, their pin edge facing the
# tile's south edge, at fixed x offsets from the tile's origin. The tile's
# pins and the top's macro placement both read these numbers.

# Core margins (um)
set ::tile_margin_x 4.8
set ::tile_margin_y 3.78
set ::tile_utilization 0.58

# Return the tile width that gives the top an aspect of 1.6:1, on the
# 0.48 um site grid. The top is 2 w + 259 um wide (strips, column gap and
# margins) and 2 h + 382 um tall (pin channels, SRAM band and margins), and
# a tile core of area A is h = A / (w - 9.6) + 7.56 tall.
proc tile_width_for { core_area } {
  set margins_x [expr {2 * $::tile_margin_x}]
  set spare [expr {1.6 * (382.0 + 4 * $::tile_margin_y) - 259.0}]
  set linear [expr {$spare + 2 * $margins_x}]
  set constant [expr {$spare * $margins_x - 3.2 * $core_area}]
  set width [expr {($linear + sqrt($linear * $linear - 8 * $constant)) / 4}]
  return [expr {0.48 * ceil($width / 0.48)}]
}

# Take the tile width from the tile's die once it exists, or from the tile
# master that the top reads. The tile's floorplan sets it from the area.
set block [ord::get_db_block]
set tile_master [[ord::get_db] findMaster ire_tile]
if { $block == "NULL" } {
  utl::error FLW 30 "Read the design before the tile geometry."
} elseif { $tile_master != "NULL" } {
  set ::tile_width [expr {[$tile_master getWidth] / double([$block getDbUnitsPerMicron])}]
} elseif { [$block getName] == "ire_tile" && [[$block getDieArea] dx] > 0 } {
  set ::tile_width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
}

# SRAM master, read from its LEF into a database of its own
set ::sram_name RM_IHPSG13_1P_256x32_c2_bm_bist
if { ![info exists ::sram_master] } {
  set sram_db [odb::dbDatabase_create]
  odb::read_lef $sram_db $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
  set sram_lib [odb::read_lef $sram_db \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$::sram_name.lef]
  set ::sram_master [$sram_lib findMaster $::sram_name]
  set ::sram_dbu [$sram_db getDbuPerMicron]
}
set ::sram_width [expr {[$::sram_master getWidth] / double($::sram_dbu)}]

# Center the pair on the tile, 20 um apart, on the 0.48 um site grid
set ::sram_gap 20.16
if { [info exists ::tile_width] } {
  set ::sram_a_x [expr {0.48 * round(($::tile_width - 2 * $::sram_width - $::sram_gap) / 2 / 0.48)}]
  set ::sram_b_x [expr {$::sram_a_x + $::sram_width + $::sram_gap}]
}

# Return the x center of an SRAM pin, relative to the SRAM's origin
proc sram_pin_x { pin } {
  set box [[$::sram_master findMTerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::sram_dbu}]
}
