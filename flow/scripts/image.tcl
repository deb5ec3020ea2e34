# ORU layout picture

read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# show cells and macros, and the signal routes of a routed database
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
if {[info exists ::env(IMAGE_ROUTES)]} {
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
}

# The whole-die view fails to write without an explicit area.
save_image -area $area -width 1400 $::env(IMAGE_PNG)
puts "saved $::env(IMAGE_PNG)"
