source flow/lib/common.tcl
open_stage place
file delete $report_dir/congestion.rpt $report_dir/congestion.png

set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment
global_route -guide_file $build_dir/global_route.guide \
  -congestion_report_file $report_dir/congestion.rpt -allow_congestion

estimate_parasitics -global_routing
report_stage global_route
if {[file exists flow/$level/track_cuts.tcl]} {
  source flow/$level/track_cuts.tcl
}
save_stage global_route -def

# the router writes its congestion report only when the route overflows
if {[file exists $report_dir/congestion.rpt]} {
  puts [exec python3 flow/lib/congestion_map.py $report_dir/congestion.rpt $build_dir/global_route.def \
    $report_dir/congestion.png {*}$block_lefs]
} else {
  puts "global route without overflow: no congestion map"
}
