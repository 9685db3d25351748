# Tile power grid

# Connect the cells' supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Define the grid, whose Metal5 straps are the tile's supply pins
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5

# Add the rails along the rows
add_pdn_stripe -grid tile -layer Metal1 -width 0.44 -followpins

# Add upright Metal4 strap pairs, since Metal1 and Metal5 both run
# horizontally and would otherwise meet only where they overlap
add_pdn_stripe -grid tile -layer Metal4 -width 2.0 -spacing 2.0 -pitch 60.0 -offset 28.0

# Add the Metal5 straps across the whole width
add_pdn_stripe -grid tile -layer Metal5 -width 4.0 -spacing 4.0 -pitch 54.0 -offset 20.0

# Join the layers
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}

