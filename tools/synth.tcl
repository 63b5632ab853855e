set sources [lassign $argv level out]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# libraries
# the first threshold named gives the flops and clock buffers, and the macros come last
# because the first library sets the units
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_2*]
    }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeregfile_64x64.lef
source $platform/setRC.tcl

# cells
# DFFHQx4 has no scan twin, so the layout's flop swap could not reach it
# flops of the other thresholds are barred so that every register is LVT
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity so that the equivalence checks can pair them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# design
if {$level eq "ldq_top"} {
    read_rtl -top $level -blackbox ldq_bank -blackbox ldq_pred {*}$sources
} else {
    read_rtl -top $level {*}$sources
}
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# port budgets count from the mean clock arrival, so the tree's latency must not be charged to port paths
set_clock_latency 0 [all_clocks]

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 10 -group_path_count 10 -fields {slew cap fanout} > $out/synth_paths.txt
write_netlist $out/synth.v
