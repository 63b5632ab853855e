source flow/lib/common.tcl
open_stage scan_stitch

set keepouts [keepouts_on]
global_placement -timing_driven -density [place_density] -keep_resize_below_overflow $place_repair_overflow
# every port gets its own buffer, and its net is kept from the repairs, which would otherwise
# hang logic on the port again beside the buffer
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
keepouts_off $keepouts
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place -def
file copy -force $build_dir/place.def $build_dir/placed.def
