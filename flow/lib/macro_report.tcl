source flow/lib/common.tcl
open_stage place
estimate_parasitics -placement

set file $report_dir/macros.rpt
pin_access
set clocks {}
foreach inst [instances_of fakeram7_256x32] {
  lappend clocks [get_pins [$inst getName]/clk]
}
foreach inst [instances_of fakeregfile_64x64] {
  lappend clocks [get_pins [$inst getName]/rclk]
}
report_checks -path_delay max -from $clocks -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $file
