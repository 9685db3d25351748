# Tile and SRAM geometry

# Each tile's two SRAMs lie side by side under it, their pin edge facing the
# tile's south edge, at fixed x offsets from the tile's origin. The tile's
# pins and the top's macro placement both read these numbers.

# Tile outline and core margins (um), fixed at RTL freeze
set ::tile_width 1239.36
set ::tile_height 665.28
set ::tile_margin_x 4.8
set ::tile_margin_y 3.78

# Stop on a tile die or abstract of another outline. The top and the tile's
# pins would otherwise be placed for a tile that does not exist.
set block [ord::get_db_block]
if { $block == "NULL" } {
  utl::error FLW 30 "Read the design before the tile geometry."
}
set dbu [$block getDbUnitsPerMicron]
set tile_master [[ord::get_db] findMaster ire_tile]
set tile_box ""
if { $tile_master != "NULL" } {
  set tile_box [list [$tile_master getWidth] [$tile_master getHeight] "The ire_tile abstract"]
} elseif { [$block getName] == "ire_tile" && [[$block getDieArea] dx] > 0 } {
  set tile_box [list [[$block getDieArea] dx] [[$block getDieArea] dy] "The ire_tile die"]
}
if { $tile_box != "" } {
  lassign $tile_box width height source
  if { $width != round($::tile_width * $dbu) || $height != round($::tile_height * $dbu) } {
    utl::error FLW 34 [format "%s is %.2f x %.2f um, not the fixed %.2f x %.2f um." $source \
      [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $::tile_width $::tile_height]
  }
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
set ::sram_a_x [expr {0.48 * round(($::tile_width - 2 * $::sram_width - $::sram_gap) / 2 / 0.48)}]
set ::sram_b_x [expr {$::sram_a_x + $::sram_width + $::sram_gap}]

# Return the x center of an SRAM pin, relative to the SRAM's origin
proc sram_pin_x { pin } {
  set box [[$::sram_master findMTerm $pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::sram_dbu}]
}
