# ORU final cells by kind

read_db $::env(SIZE_DB)
report_cell_usage

# Sort each instance into the stage of the flow that made it. The clock tree,
# spares and repair buffers are known by the names that their stages give,
# the rest by master.
set kinds {logic repair_buffer port_buffer clock_tree hold tie spare macro antenna fill}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match RM_* $master]} {
    set kind macro
  } elseif {[string match sg13g2_fill* $master] || [string match sg13g2_decap* $master]} {
    set kind fill
  } elseif {[string match sg13g2_antenna* $master]} {
    set kind antenna
  } elseif {[string match spare_* $name]} {
    set kind spare
  } elseif {[regexp {^(clkbuf|clkload|clknet|useful_skew_buffer)|_clock_buffer$} $name]} {
    set kind clock_tree
  } elseif {[string match sg13g2_tie* $master]} {
    set kind tie
  } elseif {[string match sg13g2_dlygate* $master]} {
    set kind hold
  } elseif {[regexp {^(input|output)\d} $name]} {
    set kind port_buffer
  } elseif {[string match sg13g2_buf_* $master]} {
    set kind repair_buffer
  } else {
    set kind logic
  }
  dict incr counts $kind
}

# report
set cells 0
foreach kind $kinds {
  set count [dict get $counts $kind]
  puts [format "%-14s %7d" $kind $count]
  if {$kind ni {macro antenna fill}} {
    incr cells $count
  }
}
puts [format "%-14s %7d" "cells" $cells]
