set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage cts
file delete $report_dir/groute_congestion.rpt

set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose
# The repair's buffers can leave a few crowded gcells, which detailed routing then resolves. A
# level that allows it says so, and the router's DRC count decides.
if {$route_allow_congestion} {
  global_route -guide_file $build_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion
} else {
  global_route -guide_file $build_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt
}

estimate_parasitics -global_routing
report_stage groute
save_stage groute
