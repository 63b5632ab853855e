set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage groute

detailed_route -output_drc $report_dir/route_drc.rpt
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# The repair's last reroute can leave a short that its own check reports (one in predictor run
# 20), and another pass of the router on the routed design mends it.
set drc_file [open $report_dir/route_drc.rpt]
set drc [string trim [read $drc_file]]
close $drc_file
if {$drc ne ""} {
  detailed_route -output_drc $report_dir/route_drc.rpt
}

save_stage route

load_extraction $build_dir/route.spef
report_stage route
