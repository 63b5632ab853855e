source flow/lib/common.tcl
open_stage floorplan

scan_swap
global_connect
report_design_area > $report_dir/scan_swap.rpt

save_stage scan_swap
