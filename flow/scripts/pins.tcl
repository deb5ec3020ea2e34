# ORU pin placement

source flow/scripts/common.tcl
open_stage 2_1_floorplan

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set halo 20.0

# Return the longest stretch of a core edge that no macro or its halo covers.
proc free_stretch {side} {
  set core [[ord::get_db_block] getCoreArea]
  if {$side in {north south}} {
    set span [list [$core xMin] [$core xMax]]
  } else {
    set span [list [$core yMin] [$core yMax]]
  }
  set covered {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set touches [switch $side {
      north {expr {[$box yMax] >= [$core yMax]}}
      south {expr {[$box yMin] <= [$core yMin]}}
      east {expr {[$box xMax] >= [$core xMax]}}
      west {expr {[$box xMin] <= [$core xMin]}}
    }]
    if {!$touches} continue
    set halo [ord::microns_to_dbu $::halo]
    if {$side in {north south}} {
      lappend covered [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
    } else {
      lappend covered [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set best {0 0}
  set start [lindex $span 0]
  foreach interval [concat [lsort -integer -index 0 $covered] [list [list [lindex $span 1] [lindex $span 1]]]] {
    lassign $interval low high
    if {$low - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $low]
    }
    set start [expr {max($start, $high)}]
  }
  return [lmap value $best {ord::dbu_to_microns $value}]
}

# Sort port names by their order in groups, then by bus index.
proc ordered_ports {names groups} {
  set keyed {}
  foreach name $names {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
    if {$index eq ""} {
      set index 0
    }
    set rank [lsearch -exact $groups $base]
    if {$rank < 0} {
      error "port $name has no place in the pin order"
    }
    lappend keyed [list $rank $index $name]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# Spread one side's pins over the middle of its free stretch, on whole tracks.
proc place_side {side names layer track} {
  lassign [free_stretch $side] low high
  set count [llength $names]
  set tracks [expr {min(6, int(0.8 * ($high - $low) / ($count * $track)))}]
  if {$tracks < 1} {
    error "$count pins do not fit on the $side stretch from $low to $high um"
  }
  set pitch [expr {$tracks * $track}]
  set first [expr {$track * round((($low + $high) / 2.0 - ($count - 1) * $pitch / 2.0) / $track)}]
  puts [format "%s: %d pins on %s, pitch %.2f um, from %.2f to %.2f um (free %.2f to %.2f um)" \
    $side $count $layer $pitch $first [expr {$first + ($count - 1) * $pitch}] $low $high]
  set position $first
  foreach name $names {
    switch $side {
      north {
        place_pin -pin_name $name -layer $layer -location [list $position $::die_height] -pin_size {0.20 0.80} \
          -force_to_die_boundary
      }
      east {
        place_pin -pin_name $name -layer $layer -location [list $::die_width $position] -pin_size {0.80 0.20} \
          -force_to_die_boundary
      }
      west {
        place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size {0.80 0.20} \
          -force_to_die_boundary
      }
    }
    set position [expr {$position + $pitch}]
  }
}

# Each pin is moved half its length inside the die, which the placer notes for every pin.
suppress_message PPL 70

# sort the ports by side
set west {}
set east {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match desc_* $name] || [string match free_* $name]} {
    lappend west $name
  } elseif {[string match rel_* $name]} {
    lappend east $name
  } else {
    lappend north $name
  }
}

# west: processing cluster, from south to north
set west [ordered_ports $west {free_valid free_ready free_handle desc_valid desc_ready desc_data}]
place_side west $west Metal3 0.42

# east: queue manager, each port's credit, valid and data together
set east_order {}
foreach name [ordered_ports $east {rel_ready rel_credit rel_valid rel_data}] {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
  switch $base {
    rel_ready {set key {8 0}}
    rel_credit {set key [list $index 0]}
    rel_valid {set key [list $index 1]}
    rel_data {set key [list [expr {$index / 34}] [expr {2 + $index % 34}]]}
  }
  lappend east_order [list {*}$key $name]
}
set east [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $east_order]] {lindex $entry 2}]
place_side east $east Metal3 0.42

# north: time, AHB, clocks and resets, BIST and test, from west to east
set north [ordered_ports $north {
  time_ns
  hclk hresetn hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata
  core_clk core_rst_n
  bist_mode bist_start bist_done bist_fail
  scan_en test_mode scan_in scan_out
}]
place_side north $north Metal2 0.48

save_stage 2_2_pins
