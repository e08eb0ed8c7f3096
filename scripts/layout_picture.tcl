# Layout picture

# Read the layout
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
puts "picture: [file tail $::env(PICTURE_DEF)] to $::env(PICTURE_PNG)"

# Show cells, macros and supply straps
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true

# Hide the Metal1 rails, Metal5 and the vias, which cover the cells at a few um a pixel
gui::set_display_controls "Layers/Metal1" visible false
gui::set_display_controls "Layers/Metal5" visible false
gui::set_display_controls "Layers/Via*" visible false
gui::set_display_controls "Layers/TopVia*" visible false

# Save the die, given as an area because an offscreen window has no size of its own
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 4.0}]
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -resolution $resolution $::env(PICTURE_PNG)
