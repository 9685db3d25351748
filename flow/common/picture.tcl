# Layout picture

read_db $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).odb

# Show cells, grid and pins, without signal wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Save the die with a small border, 600 pixels wide, so that the picture's
# aspect follows the die's
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set border [expr {0.02 * max($width, $height)}]
set picture $::env(REPORTS_DIR)/$::env(PICTURE_STAGE).png
save_image -area [list [expr {-$border}] [expr {-$border}] [expr {$width + $border}] \
  [expr {$height + $border}]] -width 600 $picture
puts "Wrote $picture"
exit
