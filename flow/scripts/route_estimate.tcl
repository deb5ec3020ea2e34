# ORU global route estimate on the placed design

source flow/scripts/common.tcl
open_stage 3_4_place

# Reserve more of Metal2 and Metal3, where pin access crowds the detailed
# router, and little above.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

global_route -verbose -allow_congestion -congestion_report_file [file join $build_dir reports route_estimate.rpt]

estimate_parasitics -global_routing
report_slack_summary route_estimate
