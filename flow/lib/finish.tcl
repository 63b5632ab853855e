set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage route

write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/final.spef
report_clock_skew > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
report_stage final
save_stage finish
