set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage cts
file delete $report_dir/groute_congestion.rpt

set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -guide_file $build_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage groute
save_stage groute
