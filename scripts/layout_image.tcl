# Layout picture with the units coloured
# Usage: IMAGE_DB=<odb> IMAGE_PNG=<png> QT_QPA_PLATFORM=offscreen openroad -gui -no_splash -exit scripts/layout_image.tcl

read_db $::env(IMAGE_DB)
puts "layout_image: read $::env(IMAGE_DB)"

# Show cells and macros without power straps
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Overlay a heat map, or colour each unit with its own highlight group
# IMAGE_HEATMAP takes a name under the GUI's "Heat Maps" group, such as
# "Estimated Congestion (RUDY)" or "Placement Density", and the units stay uncoloured.
if {[info exists ::env(IMAGE_HEATMAP)]} {
  gui::set_display_controls "Heat Maps/$::env(IMAGE_HEATMAP)" visible true
  puts "layout_image: heat map $::env(IMAGE_HEATMAP)"
} else {
  set group 0
  foreach unit {u_input u_shadow u_main u_predictor u_host u_output u_buffer u_control} {
    select -type Inst -name "$unit*" -highlight $group
    incr group
  }
  gui::clear_selections
}

# Save the picture
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -resolution [expr {[ord::dbu_to_microns [$die dx]] / 1200.0}] $::env(IMAGE_PNG)
puts "layout_image: wrote $::env(IMAGE_PNG)"
