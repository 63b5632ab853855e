set level $::env(LEVEL)
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set report_dir $build_dir/reports
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# libraries
set vt_tags {R L SL}
set vt_names {R RVT L LVT SL SLVT}
set cell_lefs {}
set slow_libs {}
set fast_libs {}
set typical_libs {}
foreach tag $vt_tags {
  set vt [dict get $vt_names $tag]
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend slow_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    lappend fast_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]
    lappend typical_libs {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*]
  }
}
set macro_lefs [list $platform_dir/lef/fakeram7_256x32.lef $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [list $platform_dir/lib/NLDM/fakeram7_256x32.lib $platform_dir/lib/NLDM/fakeregfile_64x64.lib]

# cells kept out of repair
# DFFHQx4 has no scan twin, and scan and clock-gate cells come only from the netlist or the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* SDF* ICG* DHL* DLL*}

# floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set macro_row_halo 1.08
set core_margin 1.08

# routing
set min_signal_layer M2
set min_clock_layer M4
set route_adjustment 0.25
set route_allow_congestion 0

# placement
set place_density_margin 0.04
set place_repair_overflow 1.0
set scan_band_height 8.64
set scan_buffer BUFx2_ASAP7_75t_R

# reports
set report_paths 20

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_slew 60
set clock_max_skew 30
set macro_clock_buffer BUFx12f_ASAP7_75t_L

# repair after the tree
set setup_margin 10
# the partitions read hold a few ps worse in flat timing than alone
set hold_margin 8

# routing and fill
set fill_cells {}
foreach tag $vt_tags {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set extraction_rules $platform_dir/rcx_patterns.rules
