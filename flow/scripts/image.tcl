# ORU placement picture

read_db $::env(IMAGE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# show cells and macros, not the grid
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# The whole-die view fails to write without an explicit area.
save_image -area $area -width 1400 $::env(IMAGE_PNG)
puts "saved $::env(IMAGE_PNG)"
