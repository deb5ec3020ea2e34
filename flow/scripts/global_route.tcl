# ORU global routing

source flow/scripts/common.tcl
set ::clock_tree_built 1
open_stage 4_1_cts

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

# route
# Metal2 and Metal3 keep more of their tracks free, since pin access crowds
# them in detailed routing, and the upper layers keep little. Overflow stops
# the stage.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
tee -file [file join $reports global_route_overflow.rpt] \
  [list global_route -verbose -congestion_report_file [file join $reports global_route_congestion.rpt]]

estimate_parasitics -global_routing
report_slack_summary global_route

# electrical and hold repair on the routed wires
# Setup is left alone here, because global-route parasitics read it about
# 0.6 ns worse than extraction does. Slew and load keep a fifth of their
# limits spare for the SRAM edge diodes that follow.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 0.03
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports global_route_repair_congestion.rpt]

# SRAM edge diodes
# The SRAM abstracts carry no antenna values, so a long net into or out of a
# macro can break the antenna rule in the GDS while check_antennas passes. A
# diode is placed beside each SRAM input pin and beside each gate that an
# SRAM output drives. They go in after repair, because repair counts a diode
# against the fanout limit of 8 and would rebuild the SRAM input trees.
global_route -start_incremental
set halo 20.0
set row_height 3.78
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach macro [macro_insts] {
  set box [$macro getBBox]
  if {[$macro getOrient] eq "R0"} {
    set edge_y [expr {[$box yMin] - [ord::microns_to_dbu [expr {$halo + $row_height}]]}]
  } else {
    set edge_y [expr {[$box yMax] + [ord::microns_to_dbu $halo]}]
  }
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} {
      set pin_box [$iterm getBBox]
      set sites [list [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $edge_y]]
    } elseif {[$iterm isOutputSignal]} {
      set sites [lmap sink [$net getITerms] {
        if {[$sink getInst] eq $macro} continue
        [$sink getInst] getLocation
      }]
    } else {
      continue
    }
    foreach site $sites {
      set diode [odb::dbInst_create $block $diode_master sram_diode_$diodes]
      $diode setLocation {*}$site
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect $net
      incr diodes
    }
  }
}
puts "$diodes diodes at the SRAM edges"
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports global_route_diode_congestion.rpt]

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file [file join $reports global_route_antennas.rpt]

# reports
estimate_parasitics -global_routing
report_slack_summary global_route_repaired
report_design_area
write_timing_reports global_route

save_stage 5_1_global_route
