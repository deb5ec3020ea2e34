# ORU hand-off views: abstract and timing model

# Each corner's timing model is written in a session that loads that corner
# alone, since with both loaded the fast model takes clock-to-output delays
# from the slow corner. The model keeps the SDC's port drivers and loads.
source flow/scripts/common.tcl
set ::clock_tree_built 1
set corner $::env(VIEW_CORNER)
set views [file join $build_dir views]
file mkdir $views

define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db [file join $build_dir 6_final.odb]
read_constraints
read_spef -corner $corner [file join $build_dir 6_final_$corner.spef]
puts "views $corner: setup WNS [corner_slack $corner max], hold WNS [corner_slack $corner min]"

write_timing_model -scene $corner -library_name oru_$corner -cell_name oru [file join $views oru_$corner.lib]
puts "wrote oru_$corner.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views oru.lef]
  puts "wrote oru.lef"
}
