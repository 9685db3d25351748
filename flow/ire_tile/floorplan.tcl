# Tile floorplan

source $::env(FLOW_COMMON)/geometry.tcl

# Remove the synthesis buffers before sizing
remove_buffers

# Insert scan flops
source [file join [file dirname [info script]] scan.tcl]

# Share each tie cell among at most eight pins, taken in name order so that
# the bits of one register share one. The stock flow would give every pin a
# tie of its own (the reset pins of the flops without reset, above all).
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

# Sum the cell area
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set cell_area [expr {$cell_area / $dbu / $dbu}]

# Find the row height
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    set row_height [expr {[$site getHeight] / double($dbu)}]
    break
  }
}

# Set the fixed outline, with the core inside the margins in whole rows
set core_width [expr {$::tile_width - 2 * $::tile_margin_x}]
set core_height [expr {$::tile_height - 2 * $::tile_margin_y}]
set rows [expr {int(round($core_height / $row_height))}]
if { abs($rows * $row_height - $core_height) > 0.001 } {
  utl::error FLW 3 "The tile core is $core_height um tall, not a whole number of $row_height um rows."
}
set ::env(DIE_AREA) [list 0 0 $::tile_width $::tile_height]
set ::env(CORE_AREA) [list $::tile_margin_x $::tile_margin_y \
  [expr {$::tile_width - $::tile_margin_x}] [expr {$::tile_height - $::tile_margin_y}]]

puts [format "Tile outline %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $::tile_width $::tile_height $core_width $core_height $rows]
puts [format "Cell area %.0f um2 after scan replacement, utilization %.1f%%" \
  $cell_area [expr {100 * $cell_area / $core_width / $core_height}]]
