# ORU placement repair and legalisation

source flow/scripts/common.tcl
open_stage 3_3_scan_stitch

# port buffers
buffer_ports -inputs -outputs

# shared tie cells
# The floorplan stage gives every tied pin a cell of its own, which global
# placement puts beside it, and most of them hold the reset of a register
# that has none. Pins within one 40 um square share a cell, up to the kit's
# fanout limit of 8. Spare cells keep their own, which revision B rewires.
set block [ord::get_db_block]
set tie_square [ord::microns_to_dbu 40]
set tie_loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
  set output [lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tie_loads [list $master [expr {$x / $tie_square}] [expr {$y / $tie_square}]] [list $inst $iterm]
  }
}
set ties_before 0
set ties_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
    incr ties_before
  }
}
dict for {square loads} $tie_loads {
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set keeper [lindex $group 0 0]
    set keeper_net [[lindex $group 0 1] getNet]
    foreach load [lrange $group 1 end] {
      lassign $load tie iterm
      if {$tie eq $keeper} continue
      $iterm disconnect
      $iterm connect $keeper_net
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_tiehi sg13g2_tielo} || [string match spare_* [$inst getName]]} continue
  set net [[lindex [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
  }] 0] getNet]
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr ties_removed
}
puts "tie cells: $ties_before before, $ties_removed removed"

# clock gates
# The tree builder moves each clock gate to the middle of its registers and
# clocks it about 0.65 ns ahead of them. Both are applied here, so that
# repair meets the gate enables, the deepest paths in the block, with the
# budget that they will have. The latency stays in this session.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $inst setLocation $x $y
}
set clock_gates [get_cells -filter "ref_name =~ sg13g2_*lgcp_*"]
set_clock_latency -0.65 [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]

# electrical repair
# Repair slews to half the kit's limit (1.25 ns of 2.5 ns at the slow corner),
# because trees built to the full limit leave the reset and scan enable
# nets too slow for their one-period bounds.
estimate_parasitics -placement
repair_design -slew_margin 50
report_slack_summary repair_design

# Legalise before timing repair, so that it sees the wires that the cells
# will have.
detailed_placement
estimate_parasitics -placement
report_slack_summary legalised

# timing repair at both corners
# Hold waits for the clock tree, because ideal clocks give it nothing true
# to repair.
repair_timing -setup -repair_tns 100 -sequence $setup_moves
report_slack_summary repair_timing

# final legalisation
detailed_placement
optimize_mirroring
check_placement -verbose

# Cells are placed now, so the grid can be checked for every supply pin.
check_power_grid -net VDD
check_power_grid -net VSS

# reports
estimate_parasitics -placement
report_slack_summary place
report_design_area
write_timing_reports place

# The gate lead belongs to the tree, so report without it as well.
unset_clock_latency [get_pins -of_objects $clock_gates -filter "lib_pin_name == CLK"]
report_slack_summary place_ideal_clocks

save_stage 3_4_place
