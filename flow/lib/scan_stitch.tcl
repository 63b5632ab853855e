source flow/lib/common.tcl
open_stage global_place
source flow/lib/spares.tcl

place_spares

foreach {clock chains first_chain} $scan_chains {
  stitch_clock $clock $chains $first_chain
}
foreach {master first_chain chains} $scan_partitions {
  foreach inst [instances_of $master] {
    pass_chains $inst $first_chain $chains
    incr first_chain $chains
  }
}

save_stage scan_stitch
