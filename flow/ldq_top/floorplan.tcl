set banks [instances_of ldq_bank]
set predictor [lindex [instances_of ldq_pred] 0]
if {[llength $banks] != 4 || $predictor eq ""} {
  error "expected four banks and one predictor"
}
set bank_width [to_microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_microns [[[lindex $banks 0] getMaster] getHeight]]
set predictor_width [to_microns [[$predictor getMaster] getWidth]]
set predictor_height [to_microns [[$predictor getMaster] getHeight]]

# outline
set die_height [expr {2 * $core_margin + 2 * $strip_height + 2 * $bank_height + $center_channel}]
set die_width [snap [expr {$aspect * $die_height}] $site_width]
set west_column [expr {$die_width - 2 * $core_margin - 2 * $bank_width - $bank_channel \
  - $predictor_channel - $predictor_width}]
if {$west_column < $min_west_column} {
  error [format "west column of %.3f um is under %.3f um" $west_column $min_west_column]
}
if {abs($predictor_height - ($die_height - 2 * $core_margin - $dispatch_strip)) > 0.001} {
  error [format "predictor is %.3f um tall, the core less the dispatch strip %.3f um" $predictor_height \
    [expr {$die_height - 2 * $core_margin - $dispatch_strip}]]
}
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# partitions
# u_bank0 north-west, u_bank1 north-east, u_bank2 south-west, u_bank3 south-east, each
# turned so that its entry writes face its strip and its violation corner the crossing
set west_x [expr {$core_margin + $west_column}]
set east_x [expr {$west_x + $bank_width + $bank_channel}]
set south_y [expr {$core_margin + $strip_height}]
set north_y [expr {$south_y + $bank_height + $center_channel}]
foreach bank $banks x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
    orientation {MX R180 R0 MY} {
  place_macro_at $bank $x $y $orientation
}
set predictor_x [expr {$core_right - $predictor_width}]
place_macro_at $predictor $predictor_x $core_margin R0
set banks_right [expr {$east_x + $bank_width}]

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# power grid
# The top's M5 and M6 straps stay out of the banks, and its M5 straps out of the predictor,
# because those layers belong to the partitions there.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
# The M6 straps are spread over the core height with the same distance to both edges, so that
# the rows along the north edge have a strap over them. From 1.5 um the last strap stood 10.4 um
# below the north edge, and the dispatch registers and port buffers in the top rows drew their
# current down 10 um of M5.
set core_height [expr {$core_top - $core_margin}]
set m6_pair [expr {2 * $m6_strap_width + 0.096}]
set m6_offset [expr {($core_height - $m6_strap_pitch * floor(($core_height - $m6_pair) / $m6_strap_pitch) - $m6_pair) / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset $m6_offset
# The M7 straps alternate VSS and VDD at half the pitch, placed to cross the banks' supply pins
# in both of their orientations (see supply_pins.tcl).
source flow/lib/supply_pins.tcl
set bank_crossing [dict get $supply_crossings ldq_bank]
set m7_pitch [dict get $bank_crossing pitch]
set m7_vss [expr {fmod($west_x + [dict get $bank_crossing VSS] - $core_margin, $m7_pitch)}]
set east_vss [expr {fmod($east_x + $bank_width - [dict get $bank_crossing VSS] - $core_margin, $m7_pitch)}]
if {abs($m7_vss - $east_vss) > 0.001} {
  error "the banks' VSS pins stand [expr {$east_vss - $m7_vss}] um apart in the M7 pitch"
}
add_pdn_stripe -grid core -layer M7 -width [dict get $bank_crossing width] -pitch $m7_pitch -offset $m7_vss \
  -spacing [expr {[dict get $bank_crossing VDD] - [dict get $bank_crossing VSS] - [dict get $bank_crossing width]}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
# The partitions' supply pins join the core grid's straps that pass over them. Straps of a
# grid of their own over a partition ran beside the core's and never met them, so each
# partition's supply was an island (check_power_grid).
define_pdn_grid -name banks -macro -cells ldq_bank -halo [lrepeat 4 $block_halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
# Over the predictor the top's M6 straps have half the core's pitch, so that its M5 straps meet
# the top's grid every 5.4 um. At a 10.8 um pitch sign-off read 3.64% of drop at u_pred (run 23),
# and the same pitch over the channels would take the tracks of their buses.
set predictor_crossing [dict get $supply_crossings ldq_pred]
set width [dict get $predictor_crossing width]
define_pdn_grid -name predictor -macro -cells ldq_pred -halo [lrepeat 4 $block_halo]
add_pdn_stripe -grid predictor -layer M6 -width $width -pitch [dict get $predictor_crossing pitch] \
  -spacing [expr {[dict get $predictor_crossing VDD] - [dict get $predictor_crossing VSS] - $width}] \
  -offset [dict get $predictor_crossing VSS]
add_pdn_connect -grid predictor -layers {M5 M6}
add_pdn_connect -grid predictor -layers {M6 M7} -cut_pitch 0.078
pdngen
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# pins
source flow/ldq_top/dispatch.tcl
dispatch_ports_over $predictor M5

# Each bit of the load-result bus leaves over the same x at which it enters, so that P1, the
# climb over the bank on M7 and P2 all stand in one line.
pin_row bottom [expr {$west_x + 1}] [expr {$banks_right - 1}] M5 {lrb_in_*}
pin_row top [expr {$west_x + 1}] [expr {$banks_right - 1}] M5 {lrb_out_*}
# The store ports take the middle of the west edge and the load ports the ends. Free to choose,
# all 300 store pins took the 18 um beside the center channel, where the load pins and the port
# buffers of both met them.
set west_low [expr {$south_y + 1}]
set west_high [expr {$north_y + $bank_height - 1}]
set west_third [expr {($west_high - $west_low) / 3}]
pin_region left $west_low [expr {$west_low + $west_third}] {ldx0_* ldx2_*}
pin_region left [expr {$west_low + $west_third}] [expr {$west_high - $west_third}] {sta*_*}
pin_region left [expr {$west_high - $west_third}] $west_high {ldx1_*}
pin_region top [expr {$west_x + 1}] [expr {$banks_right - 1}] {ret_* fl_*}
# The snoop enters below the bank channel, which leads straight to its S2 copies in the center
# channel. Beside the APB ports it took the same 11 um of edge and went west under u_bank3.
pin_region bottom [expr {$west_x + $bank_width + 1}] [expr {$east_x - 1}] {snp_*}
pin_region bottom [expr {$banks_right + 1}] [expr {$die_width - 2}] {apb_* pclk presetn rst_n scan_*}
# The clock enters under the bank channel, which leads straight up to the crossing where all
# four banks take their clock, and lies about halfway between the west column and the predictor.
# Under the predictor it was 136 ps from u_pred's clock pin, and the tree that balanced the top's
# registers against the partitions' insertion delay grew to twelve levels.
place_pin -pin_name clk -layer M5 -location [list [expr {$west_x + $bank_width + $bank_channel / 2}] 0] -force_to_die_boundary
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# Every fence is a narrow band, because cells outside a fence cannot stand in it, and the
# repair then finds no room for the buffers of the wires that pass.

# load and store port registers in the west column
# Left free, the placer pulls them to the crossing, the centre of their four banks, and the
# load buses then run through the center channel instead of the strips.
# The band along the edge leaves the east part of the column free for the repeaters and logic
# behind the port registers. Fenced over its whole width, the column took only its registers,
# so the port buffers and repeaters stood in the center channel's mouth and every port wire
# crossed the column twice (1248% over at the channel's west end).
fence west_column [list [list $core_margin $core_margin [expr {$core_margin + $west_fence_width}] $core_top]] \
  [port_registers {ldx*_* sta*_*}]

# load-result bus registers along the die edge, P1 in the south strip and P2 in the north strip
set strip_bottom [expr {$north_y + $bank_height}]
fence lrb_first [list [list $west_x $core_margin $banks_right [expr {$core_margin + $lrb_band}]]] [port_registers lrb_in_*]
fence lrb_second [list [list $west_x [expr {$core_top - $lrb_band}] $banks_right $core_top]] [port_registers lrb_out_*]

# distribution registers beside their banks
# Each copy's load registers stand in its strip along the bank's load pins, and its search,
# head and squash registers in the center channel along the bank's search pins.
foreach bank $banks index {0 1 2 3} {
  set north [expr {$index < 2}]
  lassign [pin_span $bank {ld*}] low high
  set band [expr {$north ? [list $strip_bottom [expr {$strip_bottom + $dist_band}]] : [list [expr {$south_y - $dist_band}] $south_y]}]
  fence dist${index}_load [list [list [expr {$low - $dist_margin}] [lindex $band 0] [expr {$high + $dist_margin}] [lindex $band 1]]] \
    [cells_named u_dist$index.ld_*]
  lassign [pin_span $bank {st* sn_* lq_head* sq_*}] low high
  set band [expr {$north ? [list [expr {$north_y - $search_band}] $north_y] : [list [expr {$south_y + $bank_height}] [expr {$south_y + $bank_height + $search_band}]]}]
  fence dist${index}_search [list [list $low [lindex $band 0] $high [lindex $band 1]]] \
    [concat [cells_named u_dist$index.st_*] [cells_named u_dist$index.sn_*] \
      [cells_named u_dist$index.lq_head*] [cells_named u_dist$index.sq_*]]
}

# load buses by the strips
# Each load-bus bit is buffered once for the north banks and once for the south banks at the
# west end of their strip. With one net to all four copies the shortest tree runs along the
# center channel and climbs over the banks on M7, and its repeaters fill the channel.
set north_loads [concat [cells_named u_dist0.ld_*] [cells_named u_dist1.ld_*]]
set south_loads [concat [cells_named u_dist2.ld_*] [cells_named u_dist3.ld_*]]
set north_middle [expr {($strip_bottom + $core_top - $lrb_band) / 2}]
set south_middle [expr {($core_margin + $lrb_band + $south_y) / 2}]
lassign [split_loads strip [list $north_loads $south_loads] \
  [list [list $west_x $north_middle] [list $west_x $south_middle]]] north_buffers south_buffers
set strip_end [expr {$west_x + $strip_buffer_reach}]
fence strip_north [list [list $west_x [expr {$strip_bottom + $dist_band}] $strip_end [expr {$core_top - $lrb_band}]]] $north_buffers
fence strip_south [list [list $west_x [expr {$core_margin + $lrb_band}] $strip_end [expr {$south_y - $dist_band}]]] $south_buffers

source $::env(POST_FLOORPLAN_TCL)

# apb registers
# The clk side (settings copies, counters, snapshots) stands beside the predictor's settings and
# event pins, and the pclk side at the south end of the channel over the APB ports. Fenced together
# over 85 um, the counters spread along the whole channel.
set settings_ys {}
foreach iterm [$predictor getITerms] {
  if {[string match cfg_* [[$iterm getMTerm] getName]] || [string match ev_* [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend settings_ys [to_microns $y] }
  }
}
set apb_core_top [expr {[tcl::mathfunc::max {*}$settings_ys] + $apb_core_margin}]
# Each side's logic goes with its registers. Left free, the pclk side's read multiplexer and the
# copies' load logic spread 80 um west into the south strip under u_bank3, and the counters'
# increment logic of the clk side 40 um north up the channel (-131 ps at global route, run 25).
set apb_regs_cells [cells_named u_apb_regs.*]
set apb_regs_cells [concat $apb_regs_cells [fan_in_logic $apb_regs_cells $apb_logic_depth]]
set apb_core_cells [cells_named u_apb_core.*]
foreach inst [fan_in_logic $apb_core_cells $apb_logic_depth] {
  if {$inst ni $apb_regs_cells} { lappend apb_core_cells $inst }
}
# It stands above the south strip, up to the clk side's fence. At the channel's south end it sat
# in the way of the predictor's allocations into the south strip, and the global route there
# was 309% over. The two fences share the channel by their cells' area: split at the settings
# pins, the pclk side was 95% full and the clk side 38%.
proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return $area
}
set apb_regs_area [cell_area $apb_regs_cells]
set apb_core_area [cell_area $apb_core_cells]
set apb_split [expr {$south_y + ($apb_core_top - $south_y) * $apb_regs_area / ($apb_regs_area + $apb_core_area)}]
puts [format "apb fences: pclk side %.1f um2 up to y %.2f, clk side %.1f um2 above" $apb_regs_area $apb_split $apb_core_area]
fence apb_core [list [list $banks_right $apb_split $predictor_x $apb_core_top]] $apb_core_cells
fence apb_regs [list [list $banks_right $south_y $predictor_x $apb_split]] $apb_regs_cells

# dispatch registers
# They stand under their ports, over the x range of the predictor's dispatch pins and the
# channel's mouth beside it. Fenced over the whole strip, half of them stood east of the pins, and
# their wires back to the pins crossed the strip's middle 632 times against 284 tracks (run 27).
# The rows next to the predictor stay free for their hold and clock buffers.
set dispatch_pin_xs {}
foreach iterm [$predictor getITerms] {
  if {[string match dsp_* [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] found x y
    lappend dispatch_pin_xs [to_microns $x]
  }
}
set predictor_top [expr {$core_margin + $predictor_height + $dispatch_buffer_rows * $row_height}]
fence dispatch [list [list [expr {$predictor_x - $dispatch_fence_overhang}] $predictor_top \
  [expr {[tcl::mathfunc::max {*}$dispatch_pin_xs] + $dispatch_fence_overhang}] $core_top]] \
  [concat [cells_named d1_*] [cells_named dsp_wait_*] [cells_named dsp_ready*]]
