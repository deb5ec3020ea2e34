# ORU final database and timing

source flow/scripts/common.tcl
source flow/scripts/corners.tcl
set ::clock_tree_built 1
open_stage 6_1_fill

set reports [file join $build_dir reports]
file mkdir $reports

# views for the stream-out and hand-off
# Write them before extraction, which drops the router's minimum-area patches.
save_stage 6_final
write_def [file join $build_dir 6_final.def]
write_verilog [file join $build_dir 6_final.v]

# extract and time
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $build_dir 6_final.spef]
read_extracted [file join $build_dir 6_final.spef]
report_slack_summary final
write_timing_reports final
report_clock_skew -setup -scenes slow > [file join $reports final_clock_skew.rpt]
report_design_area
