source flow/lib/common.tcl
open_stage place

set_global_routing_layer_adjustment $min_signal_layer-$max_layer 0.25
global_route -guide_file $build_dir/global_route.guide \
  -congestion_report_file $report_dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_stage global_route
save_stage global_route -def
