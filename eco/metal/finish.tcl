set timing_corners {slow fast}
set ::clock_tree_built 1
source flow/lib/common.tcl
read_views
read_def $::env(DEF_FILE)
read_constraints
set_layers

write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc
load_extraction $build_dir/final.spef
report_stage final
save_stage finish
