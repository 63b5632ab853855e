set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage groute

detailed_route -output_drc $report_dir/route_drc.rpt
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

filler_placement $fill_cells
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $extraction_rules
report_stage route
save_stage route -def
