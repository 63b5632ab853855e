source flow/lib/common.tcl

read_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
close [open $build_dir/keepouts.tcl w]

source flow/$level/floorplan.tcl

report_design_area > $report_dir/floorplan.rpt
save_stage floorplan -def
