# ORU useful skew on the routed design

source flow/scripts/common.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
open_stage 5_4_route_repair
read_extracted [file join $build_dir 5_4_route_repair.spef]
report_slack_summary repaired

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# note each cell's place and master and each net's pins
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

# Delay the clock of each register that still misses setup by a few tens of
# picoseconds, where the paths that it launches and its own hold can give
# the time. The repair rounds end with a few such registers, whose paths are
# at good sizes with no long net left. One clock buffer beside the register
# takes its clock pin off the leaf net.
global_route -start_incremental
set lend_margin 0.05
set skew_buffer sg13g2_buf_2
set timing_file [file join $reports useful_skew_misses.rpt]
report_checks -scenes slow -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 3 > $timing_file
set file [open $timing_file]
set misses {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)/D\s+\(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)$} $line -> inst slack]} {
    dict set misses $inst $slack
  }
}
close $file
puts "[dict size $misses] registers miss setup"
set delayed 0
dict for {inst slack} $misses {
  set launch_slack [get_property [get_pins $inst/Q] slack_max]
  set hold_slack [get_property [get_pins $inst/D] slack_min]
  set need [expr {-$slack + $lend_margin}]
  puts [format "%s: setup %.3f ns, launched paths %.3f ns, hold %.3f ns" $inst $slack $launch_slack $hold_slack]
  if {$launch_slack < 2 * $need || $hold_slack < 2 * $need} {
    puts "  left as it is"
    continue
  }
  set clock_pin [get_pins $inst/CLK]
  set iterm [sta::sta_to_db_pin $clock_pin]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] -buffer_cell $skew_buffer \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name useful_skew_buffer_$delayed -net_name useful_skew_clock_$delayed
  [$iterm getNet] setSigType CLOCK
  incr delayed
  puts "  clock delayed"
}
puts "$delayed registers clocked later"
report_slack_summary skewed

# Only the new buffers move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $places [$inst getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# Drop the wires of every net whose pins changed, so that the router takes
# them again.
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins $name] && [dict get $pins $name] eq [net_pins $net]} continue
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "$changed_nets nets to route again"
global_route -end_incremental

set_routing_layers -signal Metal1-Metal5
set route_args [list -verbose 1 -output_drc [file join $reports useful_skew_drc.rpt]]
detailed_route {*}$route_args
check_antennas -report_file [file join $reports useful_skew_antennas.rpt]
set file [open [file join $reports useful_skew_drc.rpt]]
puts "useful_skew violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage 5_5_useful_skew
