# Top power grid

# Connect the supply pins of cells, SRAMs and tiles
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Define the top grid, whose TopMetal1 straps are the top's supply pins.
# TopMetal2 is left to the chip, which feeds the top where it crosses them.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal1

# Add the rails along the rows
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins

# Add upright TopMetal1 strap pairs over the whole top, tiles and SRAMs included
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 60.0 -offset 20.0

# Join the rails to the straps
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Cross the SRAMs' upright Metal4 supply pins with Metal5 stripes, which
# the TopMetal1 straps then reach. Metal5 is the only horizontal layer over
# the SRAMs, so three stripe pairs an SRAM are used, at 10, 50 and 90 um from
# its lower edge. In either orientation one pair then crosses the VDD! pins
# and two cross VDDARRAY!, none at the end of a pin, and the SRAM's current
# runs at most 30 um along Metal5 to a strap.
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
define_pdn_grid -name sram -macro -cells $sram -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 supply pins to the TopMetal1 straps above them
define_pdn_grid -name tile -macro -cells ire_tile -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
