# Picture of the ECO's region

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# Find the new cells
set xs {}
set ys {}
set cells {}
foreach inst [$block getInsts] {
  if { [string match axi_errors_* [$inst getName]] } {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
    lappend cells [$inst getName]
  }
}
if { $cells == {} } {
  utl::error FLW 80 "The database holds no cell of the ECO."
}

# Show cells and signal wires, with the new cells highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
foreach name $cells {
  gui::highlight_inst $name 0
}

# Save the new cells' bounding box with a 30 um border, 800 pixels wide
set border 30.0
set x0 [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$xs]] - $border}]
set y0 [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}$ys]] - $border}]
set x1 [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$xs]] + $border}]
set y1 [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}$ys]] + $border}]
set picture $::env(REPORTS_DIR)/6_eco_region.png
save_image -area [list $x0 $y0 $x1 $y1] -width 800 $picture
puts [format "Wrote %s: %d new cells in %.0f x %.0f um" $picture [llength $cells] [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
exit
