set timing_corners {slow fast}
source flow/lib/common.tcl
open_stage groute

detailed_route -output_drc $report_dir/route_drc.rpt
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# The repair's last reroute can leave a short that its own check reports (one on M2 in predictor
# run 20), and another pass of the router on the routed design did not mend it. The nets that the
# report names lose their wires and are routed again.
proc route_violation_nets {file} {
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] \n] {
    foreach word [regexp -all -inline {net:\S+} $line] {
      set name [string range $word 4 end]
      if {$name ni $names} { lappend names $name }
    }
  }
  close $handle
  return $names
}
set violation_nets [route_violation_nets $report_dir/route_drc.rpt]
if {[llength $violation_nets] > 0} {
  puts "routed again after the repair: $violation_nets"
  foreach name $violation_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $report_dir/route_drc.rpt
}

save_stage route

load_extraction $build_dir/route.spef
report_stage route
