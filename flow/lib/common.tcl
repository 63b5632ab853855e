source flow/lib/settings.tcl
source flow/lib/procs.tcl
source flow/lib/scan.tcl
set block_lefs {}
set block_slow_libs {}
source flow/$level/setup.tcl
