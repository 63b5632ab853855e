set max_layer M7
set supply_layer M7

set partitions {ldq_bank ldq_pred}
foreach partition $partitions {
  lappend block_lefs build/$partition/$partition.lef
  lappend block_slow_libs build/$partition/${partition}_slow.lib
  lappend block_fast_libs build/$partition/${partition}_fast.lib
}

# outline, from the partitions' sizes
set aspect 2.5
set strip_height 14.04
set center_channel 11.88
set bank_channel 11.88
set predictor_channel 11.88
set min_west_column 10.8
# The top's dispatch registers stand in a strip between the predictor and the north edge, under
# their ports and over the predictor's dispatch pins. At 8.1 um the strip over the pins' 44 um
# had too few tracks for their 633 registers (runs 27 and 29).
set dispatch_strip 13.5
set dispatch_fence_overhang 5.0
set dispatch_buffer_rows 3
set west_fence_width 10.8
set block_halo 1.08

# fences
set lrb_band 3.24
set dist_band 5.4
set dist_margin 10.0
set search_band 3.24
set strip_buffer_reach 10.0
set split_buffer BUFx6f_ASAP7_75t_R
set apb_core_margin 3.0
set apb_logic_depth 4

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 10.8

# placement
# The top's long wires run on M4 to M7 in the strips and channels and on M7 over the partitions,
# so their estimate takes M5, not the platform's mean of all layers, which has M2's resistance
# and had the repairs string buffers every 10 to 20 um along the load buses.
set signal_wire_layer M5
# Buffers that the timed placement adds while the cells still spread are left behind as chains
# of small buffers on the long top-level wires (six to nine in a row, 150 to 250 ps), so the
# top is buffered only once the cells stand.
set place_repair_overflow 0.0

# The repair's smallest buffer, BUFx2 with about 0.5 fF of input, was taken for the slew at each
# load and then stacked by the timing repair into chains of 1 fF stages on the long top-level wires
# (27 of them over 370 um on the S1 to S2 load path). Without it the long nets get BUFx3 and larger.
lappend dont_use_cells BUFx2_*

# no buffers against crosstalk, which no limit asks for
set noise_cures 0

# Hold repair with BUFx3 as its smallest buffer took 7.4% of the cell area after the tree (3,395
# buffers) against the limit of 7%, so it may use the hold buffers, which give more delay for
# their area. Setup repair never takes them. Of those, HB3 and HB4 give the most delay for their
# area (212 and 226 ps per um of width at SS, HB1 176), and with all four the repair strung up to
# three small ones on each dispatch and load-result input and reached 7.52% (run 30).
set hold_cells {}
foreach size {3 4} {
  lappend hold_cells HB${size}xp67_ASAP7_75t_*
}

# The repair also pads ends that meet the margin narrowly, and with whole hold cells of about
# 35 ps at FF the port registers ended 35 to 75 ps over it (run 37). The top's repair mends only
# the ends that miss, and on the final global routes takes out, or makes smaller, the hold cells
# that every corner can spare with a guard for the routed wires (6.59% of cell area on run 43).
set hold_missed_only 1
set hold_recovery_guard 6

set scan_chains {clk 2 10 pclk 1 12}
set scan_partitions {ldq_bank 0 2 ldq_pred 8 2}

# routing
# The first global route of the top closes with the stock reserve, and the repair's buffers
# then crowd the predictor channel and the ends of the strips (305% at its south end, 2% of the
# die over), so the top keeps a smaller reserve and leaves those gcells to detailed routing.
set route_adjustment 0.15
set route_allow_congestion 1
# Sign-off read setup on the dispatch inputs 2.6 ps (run 34) and 14 ps (run 36) worse than the
# flow, which had chosen the port budgets' reference register on the placement's wire estimate.
# The routed repair now has the constraints read again on the routed wires, and keeps a margin.
set routed_setup_margin 5
set routed_reference 1

# clock tree
# The leaves in the crowded APB fence reached 68 ps of slew at typical after routing (run 22)
# against the 60 ps limit, so the top's tree aims lower than the partitions'.
# The dispatch registers' clock pins reached 67 ps at typical (run 34), and a fence 12 um beside
# the pins in place of 5 overflowed the channel's mouth (run 35), so the tree aims lower again.
set clock_max_slew 40
# The load-result P1 band hung on BUFx8 and BUFx4 stages of 45 to 61 ps and came 57 ps after the
# reference register, which hung on BUFx12f stages, and hold repair then ran out of room at 1,493
# endpoints (run 28). As in the predictor, the tree takes the larger buffers only.
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_fence_reach 25
# A net between two upper levels of the tree ran 85 um to each of its two loads (70 ps at SS,
# run 43). At 40 um the tree grew to 571 ps of insertion delay at SS, and the hold buffers to
# 6.98% (run 45).
set clock_buffer_distance 70
set keep_clock_tree 1
# about 0.2 um each side
set clock_buffer_padding 4

# spare cells
# The grid points over the partitions find their clusters in the channels and strips nearby, or
# none within reach.
set spare_controls {
  apb {u_apb_core.* u_apb_regs.*} 1
  picker {u_picker.*} 1
}
set spare_control_reach 20.0
set spare_grid_pitch 60.0
set spare_grid_reach 20.0
