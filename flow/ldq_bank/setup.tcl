set max_layer M6
set supply_layer M6

# outline
# 60.2% routed at 3150 x 268 and 55.1% at 3200 x 288. 280 rows (77.76 um) keep the top's die,
# which the 5:2 outline ties to the banks' height, within its area goal, and 3240 sites leave the
# top's west column 13.4 um. At 3260 sites it was 11.2 um, and the port wires overflowed it
# (top run 33).
set core_sites 3240
set core_rows 280

# power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
# u_pchash draws its 0.6 mW through M5 between M6 straps, and at a 10.8 um pitch the
# drop there was 1.60% of the bank's 1.5% share
set m6_strap_pitch 5.4
set macro_m5_pitch 1.35
set macro_m5_offset 1.08

# pins
set corner_span 20.0

# room kept for the late change
set macro_keepout_depth 6.0
set macro_keepout_density 50
set port_keepout_depth 3.24
set port_keepout_density 60

# clock tree
# The tree's upper nets ran up to 78 um from their drivers (a level-2 buffer on a level-1 net) and
# a clock gate's tree hung ten leaves on one 265 um net, 69 ps at SS against the revision's 70 ps
# (run 8), since the tree aims its slew at the registers' pins only. Its cells stand closer.
set clock_buffer_distance 55

set scan_chains {clk 2 0}
set scan_partitions {}

# Hold repair with buffers took 3.23% of the cell area (bank run 6), and with it the bank was 56.1%
# used against 56%. HB3 and HB4 give the most delay for their area (212 and 226 ps per um of width
# at SS, BUFx2 117, which the repair took), and at the top they cut the hold-buffer area by a sixth.
set hold_cells {}
foreach size {3 4} {
  lappend hold_cells HB${size}xp67_ASAP7_75t_*
}

# spare cells
set spare_controls {
  violation {vio_*} 1
  allocation {al_*_q*} 1
}
set spare_control_reach 20.0
set spare_grid_pitch 40.0
set spare_grid_reach 20.0
