set mode func
if {[info exists ::env(LDQ_MODE)]} {
    set mode $::env(LDQ_MODE)
}

# clocks
create_clock -name clk -period [dict get {func 900.9 shift 10000.0 layout 900.9} $mode] [get_ports clk]
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 5 [all_clocks]

# the layout flow leaves scan_en free, so that hold is also repaired on the shift paths
if {$mode ne "layout"} {
    # scan_en is 0 in the functional mode and 1 in scan shift, and also drives the clock gates' test enable
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
} else {
    # scan_en is constant in the functional mode and has 10 ns in shift, so its setup at the
    # functional period is no requirement, and the repair would chase it through the partitions
    set_false_path -setup -from [get_ports scan_en]
}

# drivers, loads and limits
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_max_transition 90 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# core port budgets
set input_budget {
    {ldx* sta*}                                                    360
    {dsp_valid* dsp_load* dsp_store* dsp_pc* dsp_rob* dsp_lqid*}  400
    ret_*                                                          400
    snp_*                                                          495
    lrb_in_*                                                       315
    scan_en                                                        450
}
set output_budget {
    {dsp_ready dsp_wait_*}  450
    fl_*                    450
    lrb_out_*               315
}
if {$mode eq "shift"} {
    set input_budget [dict map {ports delay} $input_budget { expr {5000} }]
    set output_budget [dict map {ports delay} $output_budget { expr {5000} }]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

dict for {ports delay} $input_budget {
    set_input_delay {*}$core -max $delay [get_ports $ports]
    set_input_delay {*}$core -min 0 [get_ports $ports]
}
dict for {ports delay} $output_budget {
    set_output_delay {*}$core -max $delay [get_ports $ports]
    set_output_delay {*}$core -min 0 [get_ports $ports]
}

# scan ports
# chains 0 to 11 shift on clk and chain 12 on pclk, so each chain's ports are timed against its own clock
set scan_budget [dict get {func 450 shift 5000 layout 450} $mode]
foreach {outside chains} [list $core {0 1 2 3 4 5 6 7 8 9 10 11} $apb {12}] {
    set scan_inputs [get_ports [lmap chain $chains { string cat scan_in {[} $chain {]} }]]
    set scan_outputs [get_ports [lmap chain $chains { string cat scan_out {[} $chain {]} }]]
    set_input_delay {*}$outside -max $scan_budget $scan_inputs
    set_input_delay {*}$outside -min 0 $scan_inputs
    set_output_delay {*}$outside -max $scan_budget $scan_outputs
    set_output_delay {*}$outside -min 0 $scan_outputs
}

# scan_en is held at 0 in the functional mode, so no scan flop captures SI and no receiver uses scan_out.
# Setup is not checked on the scan ports there, and their hold checks stay. Shift mode times them at 5 ns,
# and the layout flow as in the functional mode.
if {$mode in {func layout}} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# apb
set_input_delay {*}$apb -max 5000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set_output_delay {*}$apb -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# asynchronous resets
# rst_n and presetn are asynchronous at their ports and each enters two-flop synchronizers,
# so the paths to the first stages are bounded to one core period instead of timed against a clock
set_max_delay 900.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# pclk to clk
# the handshake request enters a two-flop synchronizer on clk, and the held settings are loaded on clk
# only by the transfer that follows it, so both are bounded to one core period instead of timed
set_max_delay 900.9 -ignore_clock_latency -from [get_cells u_apb_regs.req*] -to [get_cells u_apb_core.u_sync_req.stage1*]
set_false_path -hold -from [get_cells u_apb_regs.req*] -to [get_cells u_apb_core.u_sync_req.stage1*]
set_max_delay 900.9 -ignore_clock_latency -from [get_cells u_apb_regs.hold_*] -to [get_cells u_apb_core.cfg_*]
set_false_path -hold -from [get_cells u_apb_regs.hold_*] -to [get_cells u_apb_core.cfg_*]

# clk to pclk
# the acknowledge and the core reset state enter two-flop synchronizers on pclk, and the snapshots are
# loaded on pclk only by the transfer that follows the acknowledge, so all are bounded like the request
set_max_delay 900.9 -ignore_clock_latency -from [get_cells u_apb_core.ack*] -to [get_cells u_apb_regs.u_sync_ack.stage1*]
set_false_path -hold -from [get_cells u_apb_core.ack*] -to [get_cells u_apb_regs.u_sync_ack.stage1*]
set_max_delay 900.9 -ignore_clock_latency -from [get_cells core_rst_n*] -to [get_cells u_apb_regs.u_sync_core_ready.stage1*]
set_false_path -hold -from [get_cells core_rst_n*] -to [get_cells u_apb_regs.u_sync_core_ready.stage1*]
set_max_delay 900.9 -ignore_clock_latency -from [get_cells u_apb_core.snap_*] -to [get_cells u_apb_regs.copy_*]
set_false_path -hold -from [get_cells u_apb_core.snap_*] -to [get_cells u_apb_regs.copy_*]
