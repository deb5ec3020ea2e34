# ORU global placement

source flow/scripts/common.tcl
open_stage 2_4_pdn

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# place
# Keep the target density about 1.14 times the placed utilization. At 0.60
# the larger cell area of release 1.1 spread over 4.6% more wire, and the
# total negative slack after placement was 1.5 to 2.6 times that at 0.66,
# with no routing overflow either way.
global_placement -timing_driven -routability_driven -density 0.66

# SRAM read capture
# A read leaves under 0.5 ns for the wire and the capture flop, so each flop
# fed straight from a DOUT pin moves beside that pin, just outside the halo.
set halo 20.0
set row_height 3.78
set core_bottom [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] yMin]]
set moved 0
foreach macro [macro_insts] {
  set box [$macro getBBox]
  set pins_low [expr {[$macro getOrient] eq "R0"}]
  foreach pin [$macro getITerms] {
    if {![string match *DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach sink [[$pin getNet] getITerms] {
      set flop [$sink getInst]
      if {[[$sink getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[$flop getMaster] getName]]} continue
      set pin_box [$pin getBBox]
      set x [expr {([ord::dbu_to_microns [$pin_box xMin]] + [ord::dbu_to_microns [$pin_box xMax]]) / 2
                   - [ord::dbu_to_microns [[$flop getMaster] getWidth]] / 2}]
      if {$pins_low} {
        set y [expr {[ord::dbu_to_microns [$box yMin]] - $halo - $row_height}]
        set y [expr {$core_bottom + $row_height * floor(($y - $core_bottom) / $row_height)}]
      } else {
        set y [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
        set y [expr {$core_bottom + $row_height * ceil(($y - $core_bottom) / $row_height)}]
      }
      $flop setLocation [ord::microns_to_dbu [expr {0.48 * round($x / 0.48)}]] [ord::microns_to_dbu $y]
      incr moved
    }
  }
}
puts "$moved SRAM read capture flops moved beside their pins"

estimate_parasitics -placement
report_slack_summary global_place
report_design_area
save_stage 3_1_global_place
