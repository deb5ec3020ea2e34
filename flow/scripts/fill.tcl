# ORU filler cells

source flow/scripts/common.tcl
set ::clock_tree_built 1
open_stage 5_6_electrical

# Fill with plain fillers only, because the kit's decap cells break its
# Metal1 rules once the rows are routed.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

report_design_area
save_stage 6_1_fill
