# ORU detailed routing

source flow/scripts/common.tcl
set ::clock_tree_built 1
open_stage 5_1_global_route

set reports [file join $build_dir reports]
file mkdir $reports

if {![grt::have_routes]} {
  error "5_1_global_route.odb holds no global routes"
}

# route
set_routing_layers -signal Metal1-Metal5
set route_args [list -verbose 1 \
  -output_drc [file join $reports detail_route_drc.rpt] -drc_report_iter_step 5]
detailed_route {*}$route_args

# Repair what antennas remain, and route again after each round of diodes.
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "antenna repair round $round"
  if {![repair_antennas sg13g2_antennanp]} break
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports detail_route_antennas.rpt]

# count the violations left
set violations 0
if {[file exists [file join $reports detail_route_drc.rpt]]} {
  set file [open [file join $reports detail_route_drc.rpt]]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
puts "detail route violations: $violations"

if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area

save_stage 5_2_detail_route
