# ORU electrical repair on the routed design

source flow/scripts/common.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
open_stage 5_5_useful_skew

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Sign-off extracts a little more wire capacitance than the flow does, and a
# one-x buffer on a 1 mm net read 300.4 fF there against its limit of 300 fF.
# Each one-x driver above 285 fF on the extracted wires is therefore sized up
# to two-x, whose limit is 600 fF. A design limit of 285 fF lists them, with
# larger cells above it that need nothing.
read_extracted [file join $build_dir 5_5_useful_skew.spef]
report_slack_summary useful_skew
set_max_capacitance 0.285 [current_design]
set cap_file [file join $reports 5_6_electrical_capacitance.rpt]
report_check_types -max_capacitance -violators -scenes slow > $cap_file
set file [open $cap_file]
set heavy {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\S+)/(\w+)\s+[\d.]+\s+([\d.]+)\s+-?[\d.]+ \(VIOLATED\)$} $line -> inst pin cap]} {
    dict set heavy $inst $cap
  }
}
close $file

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

# repair
global_route -start_incremental
set resized 0
dict for {name cap} $heavy {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set master [get_property $cell ref_name]
  if {![regexp {^(sg13g2_\w+)_1$} $master -> family]} continue
  if {![llength [get_lib_cells -quiet */${family}_2]]} {
    puts [format "%s (%s): %.3f pF, no two-x cell, left as it is" $name $master $cap]
    continue
  }
  replace_cell $cell ${family}_2
  puts [format "%s: %.3f pF, sized up from %s" $name $cap $master]
  incr resized
}
puts "$resized drivers sized up"
report_slack_summary electrical_repair

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM} || ![dict exists $places $name]} continue
  if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked [list $inst $status]
}
detailed_placement
foreach entry $locked {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# Drop the wires of every net whose pins changed or moved.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    dict set moved $name 1
  }
}
set changed_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $moved [[$iterm getInst] getName]]} {
      set changed 1
    }
  }
  if {!$changed} continue
  incr changed_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "[dict size $moved] cells changed or moved, $changed_nets nets to route again"
global_route -end_incremental

# route the changes
set_routing_layers -signal Metal1-Metal5
set route_args [list -verbose 1 -output_drc [file join $reports 5_6_electrical_drc.rpt]]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "antenna repair round $round"
  if {![repair_antennas sg13g2_antennanp]} break
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports 5_6_electrical_antennas.rpt]
set file [open [file join $reports 5_6_electrical_drc.rpt]]
puts "5_6_electrical violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage 5_6_electrical
