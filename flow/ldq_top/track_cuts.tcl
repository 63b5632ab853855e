# cuts across the center channel and the strips at the middle of each bank column
source flow/lib/track_use.tcl
set bank_boxes {}
foreach bank [instances_of ldq_bank] {
  set box [$bank getBBox]
  lappend bank_boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
lassign $bank_boxes north_west north_east south_west south_east
set core [[ord::get_db_block] getCoreArea]
set core_bottom [to_microns [$core yMin]]
set core_top [to_microns [$core yMax]]
set cuts {}
foreach side {west east} north [list $north_west $north_east] south [list $south_west $south_east] {
  set x [expr {([lindex $north 0] + [lindex $north 2]) / 2}]
  lappend cuts center_$side $x [lindex $south 3] [lindex $north 1]
  lappend cuts north_strip_$side $x [lindex $north 3] $core_top
  lappend cuts south_strip_$side $x $core_bottom [lindex $south 1]
}
set file [open $report_dir/track_use.rpt w]
puts $file [track_use $build_dir/global_route.guide $cuts]
close $file
