set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage groute

detailed_route -output_drc $report_dir/route_drc.rpt
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

save_stage route

load_extraction $build_dir/route.spef
report_stage route
