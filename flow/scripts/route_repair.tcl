# ORU timing repair on the routed design

source flow/scripts/common.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
# Two rounds run: 5_2_detail_route to 5_3_route_repair, then 5_3 to
# 5_4_route_repair on the first round's extracted wires.
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)
open_stage $from

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# Global-route parasitics overstate wire load here by up to twice, which
# hides about 0.2 ns of hold at the SRAM data inputs, and the estimate after
# the tree misses setup paths that extraction finds. Both are therefore
# repaired once more on extracted parasitics. Setup takes only sizing, which
# keeps every cell where it stands and every net's pins, so that the
# extracted wires stay true: a pin swap leaves its net's parasitics on the
# old pin and showed gains that the routed result did not have. The setup
# margin covers the nets routed again, and so does the hold margin.
read_extracted [file join $build_dir $from.spef]
report_slack_summary routed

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
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -sequence sizeup -skip_pin_swap
report_slack_summary setup_repair

# SRAM input slews
# The SRAM views allow 0.595 ns of input slew at the slow corner, against the
# cells' 2.5 ns, and a one-x buffer driving a byte of BIST data pins along a
# macro's edge reached 0.62 ns on extracted wires. Each buffer that drives an
# SRAM input slower than 0.5 ns is sized up to eight-x.
set sram_slew 0.5
foreach macro [macro_insts] {
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $sram_slew} continue
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_buf_[124]$} $master]} {
      replace_cell $cell sg13g2_buf_8
      puts [format "%s: %.3f ns, %s sized up from %s" [get_full_name $pin] $slew [get_full_name $cell] $master]
    } elseif {$master ne "sg13g2_buf_8" && $master ne "sg13g2_buf_16"} {
      puts [format "%s: %.3f ns from %s (%s), left as it is" [get_full_name $pin] $slew [get_full_name $cell] $master]
    }
  }
}

# Buffer the long nets on the paths that still miss.
# Some of the kit's gates come in one size only, and on a routed net of over
# 20 fF such a gate took up to 0.8 ns at the slow corner. The resizer's own
# buffering stops on routed nets (RSZ-0074), so each such net on a missing
# path gets one buffer beside its driver, which then drives the wire. The
# nets are chosen once, from the extracted wires, since a buffered net keeps
# its old parasitics in this session.
set long_net_cap 0.020
set slow_stage 0.3
set timing_file [file join $reports ${to}_misses.rpt]
report_checks -scenes slow -path_delay max -slack_max 0.1 -group_path_count 50 -endpoint_path_count 1 \
  -fields {cap fanout} -digits 3 > $timing_file
set file [open $timing_file]
set drivers {}
foreach line [split [read $file] "\n"] {
  if {![regexp {^\s+\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+[v^]\s+(\S+)/(\w+)\s+\((\S+)\)$} $line \
          -> cap delay inst pin master]} continue
  if {$cap < $long_net_cap || $delay < $slow_stage || [string match sg13g2_buf_* $master]} continue
  dict set drivers $inst/$pin [list $inst $pin $cap $delay $master]
}
close $file
set buffered 0
dict for {name entry} $drivers {
  lassign $entry inst pin cap delay master
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  lassign [[$iterm getInst] getLocation] x y
  set net [get_nets -of_objects [get_pins $name]]
  insert_buffer -net $net -buffer_cell sg13g2_buf_8 \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name long_net_buffer_${to}_$buffered -net_name long_net_${to}_$buffered
  puts [format "buffered %s (%s), %.3f pF, %.3f ns" $name $master $cap $delay]
  incr buffered
}
puts "$buffered long nets buffered"
repair_timing -hold -hold_margin 0.1
report_slack_summary hold_repair

# Only new and resized cells move in legalisation; the rest, the clock tree
# too, stay locked.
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

# Drop the wires of every net whose pins changed or moved, so that the
# router takes them again.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set place [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {![dict exists $places $name] || [dict get $places $name] ne $place} {
    dict set moved $name 1
  }
}
# Repair has mostly dropped these wires already; the count says how many
# were left here.
set changed_nets 0
set destroyed 0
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
    incr destroyed
  }
}
puts "[dict size $moved] cells changed or moved, $changed_nets nets to route again ($destroyed still had wires)"
global_route -end_incremental

# route the changes
set_routing_layers -signal Metal1-Metal5
set route_args [list -verbose 1 -output_drc [file join $reports ${to}_drc.rpt]]
detailed_route {*}$route_args
for {set round 1} {$round <= 3 && [check_antennas]} {incr round} {
  puts "antenna repair round $round"
  if {![repair_antennas sg13g2_antennanp]} break
  detailed_route {*}$route_args
}
check_antennas -report_file [file join $reports ${to}_antennas.rpt]
set file [open [file join $reports ${to}_drc.rpt]]
puts "$to violations: [regexp -all -line {^\s*violation type:} [read $file]]"
close $file
if {![design_is_routed]} {
  error "some nets are not routed"
}

report_design_area
save_stage $to
