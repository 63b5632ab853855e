source flow/lib/settings.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
set block_lefs {}
set block_slow_libs {}
set block_fast_libs {}
if {![info exists timing_corners]} {
  set timing_corners slow
}
source flow/$level/setup.tcl
set block_masters {}
if {[info exists partitions]} {
  set block_masters $partitions
}
