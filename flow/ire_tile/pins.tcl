# Tile pins

source $::env(FLOW_COMMON)/geometry.tcl

# Every pin is on the south edge, on Metal2, on a track of 0.48 um.
set ::pin_layer Metal2
set ::track 0.48
set ::taken {}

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
    utl::error FLW 1 "Port $name not found."
  }
  return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Place one pin on the south edge at the track nearest to x
proc place_south { pin x } {
  set x [expr {$::track * round($x / $::track)}]
  place_pin -pin_name $pin -layer $::pin_layer -location [list $x 0] -force_to_die_boundary
  lappend ::taken $x
}

# Tell whether x lies within 1.4 um of a pin of another group
proc is_taken { x reserved } {
  foreach taken $reserved {
    if { abs($taken - $x) < 1.4 } {
      return 1
    }
  }
  return 0
}

# Place pins from x onward at the given pitch, east for a positive one
proc place_row { pins x pitch } {
  set step [expr {$pitch < 0 ? -$::track : $::track}]
  set reserved $::taken
  foreach pin $pins {
    while { [is_taken $x $reserved] } {
      set x [expr {$x + $step}]
    }
    place_south $pin $x
    set x [expr {$x + $pitch}]
  }
}

# Put each sample bit straight over the SRAM output that drives it
foreach pin [port_bits smp_a] {
  regexp {\[(\d+)\]} $pin -> bit
  place_south $pin [expr {$::sram_a_x + [sram_pin_x "A_DOUT\[$bit\]"]}]
}
foreach pin [port_bits smp_b] {
  regexp {\[(\d+)\]} $pin -> bit
  place_south $pin [expr {$::sram_b_x + [sram_pin_x "A_DOUT\[$bit\]"]}]
}

# Put the clock in the middle, between the SRAMs, with reset and scan beside it
set middle [expr {$::tile_width / 2}]
place_south [port_bits clk_core] $middle
place_row [concat [port_bits rst_core_n] [port_bits scan_en]] [expr {$middle - 4.8}] -1.92
place_row [lreverse [port_bits scan_in]] [expr {$middle - 9.6}] -0.96
place_row [port_bits scan_out] [expr {$middle + 4.8}] 0.96

# Put the sample control and thresholds at the west end, where data enters
set controls [concat [port_bits smp_valid] [port_bits smp_sel] [port_bits smp_sub] \
  [port_bits smp_tag] [port_bits thr_full] [port_bits thr_part]]
place_row $controls 2.4 0.96

# Put each coefficient over the middle of an SRAM, clear of its outputs
set coef_a [expr {$::sram_a_x + ([sram_pin_x {A_DOUT[15]}] + [sram_pin_x {A_DOUT[16]}]) / 2}]
set coef_b [expr {$::sram_b_x + ([sram_pin_x {A_DOUT[15]}] + [sram_pin_x {A_DOUT[16]}]) / 2}]
place_row [port_bits coef_cos] [expr {$coef_a - 6 * 1.92}] 1.92
place_row [port_bits coef_sin] [expr {$coef_b - 6 * 1.92}] 1.92

# Put the results at the east end, since they leave the top on the east
set results [concat [port_bits res_valid] [port_bits res_tag] [port_bits res_flags] \
  [port_bits res_mask] [port_bits res_amp] [port_bits res_phase]]
place_row $results [expr {$::sram_b_x + [sram_pin_x {A_DOUT[25]}] + 2.4}] 1.92

# Check that no port was left out
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [$bterm getFirstPinPlacementStatus] == "NONE" } {
    utl::error FLW 2 "Pin [$bterm getName] has no place."
  }
}
puts "Placed [llength $::taken] pins on the south edge"
