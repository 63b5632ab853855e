set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage place

set macro_clocks [detach_macro_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set tree_options {}
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}
if {[info exists clock_sink_cluster_size]} {
  lappend tree_options -sink_clustering_size $clock_sink_cluster_size
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$tree_options
attach_macro_clocks $macro_clocks
# spare flops were left free only for the tree builder
foreach inst [cells_named spare_*] {
  $inst setDoNotTouch 1
}
if {[info exists clock_fence_reach]} {
  fence_clock_buffers $clock_fence_reach
}

# port delays now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew > $report_dir/cts_skew.rpt
report_stage cts
save_stage cts
