# ORU floorplan

source flow/scripts/common.tcl

# read the netlist
read_corners
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design oru
read_constraints

# Drop the buffers that ABC added for its own load model, since placement
# repair sizes the real ones.
remove_buffers

# outline
# The first routed pass at 40 streams held 2.000 mm2 of cells, spares and
# SRAMs after the tree, repair and routing, so 56% needs 3.571 mm2, or
# 2236 x 1597 um at 1.4:1. The corners lie on the site and row grid
# (0.48 x 3.78 um), which the Metal1 to Metal5 tracks follow too.
set core_width 2236.32
set core_height 1598.94
set margin_x 10.08
set margin_y 11.34
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Put Metal1 to Metal5 tracks on the cells' pin grid, which the platform's
# tracks miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# find the macros
set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

set banks {}
set calendars {}
foreach inst [macro_insts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_2P_512x32_c2_bm_bist {
      if {![regexp {(?:bank|slice)\D*(\d)} $name -> number]} {
        error "no bank number in macro $name"
      }
      dict set banks bank$number $inst
    }
    RM_IHPSG13_1P_512x32_c2_bm_bist {
      if {![regexp {cal_?([ab])} $name -> half]} {
        error "no calendar half in macro $name"
      }
      dict set calendars cal_$half $inst
    }
    default {
      error "unexpected macro $name"
    }
  }
}
if {[dict size $banks] != 4 || [dict size $calendars] != 2} {
  error "expected four banks and two calendar SRAMs, found [dict keys $banks] [dict keys $calendars]"
}
set macros [dict merge $banks $calendars]

# Place the rows of macros flush with the north and south core edges, with
# their pins (all on the macro's bottom edge) facing the core centre.
set halo 20.0
set channel [expr {2 * $halo}]

proc macro_width {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc macro_height {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

proc snap {value} {
  return [expr {0.48 * round($value / 0.48)}]
}

# north row
proc north_y {inst} {
  return [expr {$::core_top - [macro_height $inst]}]
}
set bank2 [dict get $macros bank2]
set cal_b [dict get $macros cal_b]
set bank3 [dict get $macros bank3]
place_macro -macro_name [$bank2 getName] -location [list $core_left [north_y $bank2]] -orientation R0 -exact
set cal_b_x [snap [expr {$core_left + [macro_width $bank2] + $channel}]]
place_macro -macro_name [$cal_b getName] -location [list $cal_b_x [north_y $cal_b]] -orientation R0 -exact
set bank3_x [expr {$core_right - [macro_width $bank3]}]
place_macro -macro_name [$bank3 getName] -location [list $bank3_x [north_y $bank3]] -orientation R0 -exact

# south row
set bank0 [dict get $macros bank0]
set cal_a [dict get $macros cal_a]
set bank1 [dict get $macros bank1]
place_macro -macro_name [$bank0 getName] -location [list $core_left $core_bottom] -orientation MX -exact
set cal_a_x [snap [expr {($core_left + $core_right - [macro_width $cal_a]) / 2}]]
place_macro -macro_name [$cal_a getName] -location [list $cal_a_x $core_bottom] -orientation MX -exact
set bank1_x [expr {$core_right - [macro_width $bank1]}]
place_macro -macro_name [$bank1 getName] -location [list $bank1_x $core_bottom] -orientation MX -exact

dict for {label inst} $macros {
  $inst setPlacementStatus FIRM
  puts [format "%-6s %-40s %s at (%.2f, %.2f)" $label [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
}

# Cut the rows around each macro, which keeps standard cells out of its halo.
cut_rows -halo_width_x $halo -halo_width_y $halo

# channels between neighbouring macros
# A gap under 100 um leaves a dead corner too narrow for logic, so a hard
# blockage fills it from the core edge to the deeper macro's halo. A wider
# gap up to 250 um gets a soft blockage, which keeps global placement out of
# its mouth but lets repair put buffers there.
set dead_gap 100.0
proc blockage {x1 y1 x2 y2 soft} {
  set block [ord::get_db_block]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  if {$soft} {
    $blockage setSoft
  }
  puts [format "%s blockage (%.2f, %.2f) to (%.2f, %.2f)" [expr {$soft ? "soft" : "hard"}] $x1 $y1 $x2 $y2]
}

foreach row [list [list $bank2 $cal_b $bank3] [list $bank0 $cal_a $bank1]] {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set x1 [ord::dbu_to_microns [$left_box xMax]]
    set x2 [ord::dbu_to_microns [$right_box xMin]]
    if {$row eq [list $bank2 $cal_b $bank3]} {
      set y1 [expr {min([ord::dbu_to_microns [$left_box yMin]], [ord::dbu_to_microns [$right_box yMin]]) - $halo}]
      set y2 $core_top
    } else {
      set y1 $core_bottom
      set y2 [expr {max([ord::dbu_to_microns [$left_box yMax]], [ord::dbu_to_microns [$right_box yMax]]) + $halo}]
    }
    set gap [expr {$x2 - $x1}]
    if {$gap < $dead_gap} {
      blockage $x1 $y1 $x2 $y2 0
    } elseif {$gap <= 250.0} {
      blockage $x1 $y1 $x2 $y2 1
    }
  }
}

# Split the synthesised tie cells so that each load gets its own.
set tie_library [get_name [get_property [lindex [get_lib_cells sg13g2_tielo] 0] library]]
repair_tie_fanout -separation 0 $tie_library/sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 $tie_library/sg13g2_tiehi/L_HI

report_design_area
save_stage 2_1_floorplan
