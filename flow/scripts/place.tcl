# ORU placement repair and legalisation

source flow/scripts/common.tcl
open_stage 3_3_scan_stitch

set reports [file join $build_dir reports]
file mkdir $reports

# port buffers
buffer_ports -inputs -outputs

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
repair_timing -setup -repair_tns 100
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
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pin fanout} -digits 3 \
  > [file join $reports place_setup.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pin fanout} -digits 3 \
  > [file join $reports place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]
set file [open [file join $reports place_electrical.rpt]]
puts "electrical violations: [regexp -all {VIOLATED} [read $file]]"
close $file

save_stage 3_4_place
