set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage cts
file delete $report_dir/groute_congestion.rpt

set_global_routing_layer_adjustment $min_signal_layer-$max_layer $route_adjustment
global_route -congestion_report_file $report_dir/groute_congestion.rpt

estimate_parasitics -global_routing
repair_design
if {[info exists keep_clock_tree] && $keep_clock_tree} {
  set tree_buffers [lsort [clock_tree_buffers]]
}
repair_timing -setup -setup_margin $setup_margin
if {[info exists keep_clock_tree] && $keep_clock_tree} {
  remove_new_clock_buffers $tree_buffers
}
repair_hold
if {[info exists clock_buffer_padding]} {
  pad_clock_buffers $clock_buffer_padding
}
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

# hold cells that the routed estimate shows to be spare, then the routes again
if {[info exists hold_recovery_guard]} {
  recover_hold_cells $hold_margin $hold_recovery_guard
  repair_hold
  detailed_placement
  check_placement -verbose
  if {$route_allow_congestion} {
    global_route -guide_file $build_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt -allow_congestion
  } else {
    global_route -guide_file $build_dir/groute.guide -congestion_report_file $report_dir/groute_congestion.rpt
  }
  estimate_parasitics -global_routing
}
report_stage groute
save_stage groute
