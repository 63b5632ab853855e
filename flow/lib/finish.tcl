set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage route

if {[info exists macro_clock_routed_slew]} {
  repeat_far_macro_clocks $macro_clock_routed_slew
}
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/lib/supply_pins.tcl
if {[dict exists $supply_crossings $level]} {
  cut_supply_pins $level
}

write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

load_extraction $build_dir/final.spef
# the port budgets' reference register, chosen again on the extracted wires as sign-off chooses it
read_constraints
report_clock_skew > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
report_stage final
save_stage finish

# checks that the continuous integration holds the routed design to
set checks [open $report_dir/final.checks w]
set unrouted 0
set unpowered 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    incr unrouted
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts $checks "unrouted_nets $unrouted"
puts $checks "unconnected_supply_pins $unpowered"
# 1 when no endpoint is unconstrained, no register unclocked and no loop uncut
puts $checks "check_setup_clean [check_setup -verbose]"
close $checks
