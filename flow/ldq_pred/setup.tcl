set max_layer M5
set supply_layer M5

# outline
# The top's core height less its dispatch strip over the predictor (50 rows), and the width that
# the die-area goal allows (18,298 um2 against 18,300), about 60% used. At 1760 sites the global
# route overflowed beside the dispatch logic and lost 171 ps (run 14).
set core_sites 1822
set core_rows 666

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4

# macro rows
# Two memories face their 73 signal pins each across a pin channel. At 5 um its mouth and the
# corners of the rows left more nets than M5 tracks to the router, so it is 6 um with a wider halo.
set pin_channel 6.0
set macro_row_halo 2.16
set pair_gap 0.56
# Flush with the die edge, a pin channel opened only toward the LFST, and a net to a pin at
# its far end ran down the channel and back (212 um for 34 um apart, 290 ps of slew). The gap
# gives M2 and M4 a way to the channel's outer end.
set macro_edge_gap 5.4

# pins on the west edge, as shares of the height from the south end: the allocations face the
# top's strips, the training, retire and squash pins its center channel (0.487 to 0.557 is the
# channel's height at the top), and the settings the APB registers between them
set west_pin_spans {
  {al2_* al3_*}                                   0.01 0.075
  {cfg_* ev_* st_*}                               0.20 0.40
  {tr_* rob_head* sq_* clk rst_n scan_*}          0.487 0.557
  {al0_* al1_*}                                   0.925 0.99
}
# The dispatch pins lie on the north edge, west of the north macro row, one M5 track apart,
# under the top's dispatch registers in the strip above the predictor. Slot by slot, each slot's
# fields in turn, so that each slot's logic gathers under its own stretch of the edge.
set dispatch_pin_layer M5
set dispatch_pin_margin 2.0

# room kept for the late change
set channel_keepout_density 40
set row_face_depth 6.0
set port_keepout_depth 3.24
set port_keepout_density 60

set scan_chains {clk 2 0}
set scan_partitions {}

# Routing over the memories' pin edges detoured nets by up to 300 um (70 fF on one load) to keep
# gcells under the stock 25% reserve, though every edge still had free tracks, so the predictor
# keeps a smaller reserve.
set route_adjustment 0.10

# The LFST read and bypass paths lost about 45 ps from the tree to the routed design (+7.8 ps
# after the tree, -36 ps routed, run 6), so the repair after the tree aims that much higher.
set setup_margin 40

# clock tree
# The latest registers (u_lfst entries near the south-west corner, 32 ps after the mean at SS)
# hung on BUFx4 stages of 51 to 57 ps, the earliest on BUFx12f stages of about 32 ps, so the
# tree takes the larger buffers only.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# With the spares in, the tree's default clusters gave 546 leaf buffers and an eighth level, 262
# to 276 ps of latency at the tree stage against 228 to 243 ps in release 1.1 (predictor runs 17
# and 18), and the top's tree grew with it to keep the partitions' registers on its mean. Clusters
# of up to 16 sinks keep seven levels (231 to 247 ps).
set clock_sink_cluster_size 16
# Each memory's clock buffer hangs on the tree net, within the reach, that brings its clock pin
# nearest the registers' mean arrival, of the few best by estimate that are tried.
set macro_clock_by_arrival 1
set macro_clock_reach 90.0
set macro_clock_trials 6
set macro_clock_max_slew 45.0
# and a memory's clock buffer whose input reads over this on the routed wires at SS gets a
# repeater halfway along its input's run before the fill, since the revision may not touch the
# tree and sign-off reads its pins up to 8% slower (the project's clock-network bound is 63 ps)
set macro_clock_routed_slew 55.0

# spare cells
# Control clusters stand beside the training control, where the read timer and the row reads
# are, and beside the clear walk's counters. The grid reaches the rest of the core.
set spare_controls {
  training {u_ctrl.train_state* u_ctrl.read_timer* u_ctrl.load_issued* u_ctrl.store_issued* u_ctrl.load_have* u_ctrl.store_have* u_ctrl.write_count* u_ctrl.second_pending*} 2
  clear_walk {u_ctrl.walk_* u_ctrl.interval_count*} 1
}
set spare_control_reach 20.0
set spare_grid_pitch 40.0
set spare_grid_reach 20.0
