set mode func
if {[info exists ::env(LDQ_MODE)]} {
    set mode $::env(LDQ_MODE)
}

# clock
create_clock -name clk -period [dict get {func 900.9 shift 10000.0 layout 900.9} $mode] [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# the layout flow leaves scan_en free, so that hold is also repaired on the shift paths
if {$mode ne "layout"} {
    # scan_en is 0 in the functional mode and 1 in scan shift, and also drives the clock gates' test enable
    set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]
}

# drivers, loads and limits
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_max_transition 90 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the kit's fakeregfile_64x64 has a typical view only, so it takes 10% each way
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port budgets from the top's stage plan
set input_budget {
    {ld* st* sn_* lq_head* sq_*}  250
    al_*                          525
    rst_n                         250
    {scan_en scan_in*}            450
}
set output_budget {
    {vio_valid vio_entry* vio_wrap vio_rob* vio_ssid* vio_source*}  600
    vio_pchash*                                                      450
    scan_out*                                                        450
}
if {$mode eq "shift"} {
    set input_budget [dict map {ports delay} $input_budget { expr {5000} }]
    set output_budget [dict map {ports delay} $output_budget { expr {5000} }]
}

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

dict for {ports delay} $input_budget {
    set_input_delay {*}$core -max $delay [get_ports $ports]
    set_input_delay {*}$core -min 0 [get_ports $ports]
}
dict for {ports delay} $output_budget {
    set_output_delay {*}$core -max $delay [get_ports $ports]
    set_output_delay {*}$core -min 0 [get_ports $ports]
}
