set ::clock_tree_built 1
source flow/lib/common.tcl
set corner $::env(CORNER)
set slow_libs [dict get [list slow $slow_libs fast $fast_libs typical $typical_libs] $corner]
read_views
set stage finish
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
}
read_db $build_dir/$stage.odb

# The views are written from the constraints without set_driving_cell, which would
# otherwise add the port driver's delay to every arc of the model.
set source [open $::env(SDC_FILE)]
set sdc [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $build_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_layers

# views from an unrouted stage serve only trials of the top
if {$stage eq "finish"} {
  read_spef $build_dir/final.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
