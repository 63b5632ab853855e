set die_width [expr {$core_sites * $site_width + 2 * $core_margin}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# pc hash file at the violation corner, pins facing the bank
# MX puts its read data at the corner, next to the violation register.
set pchash [lindex [instances_of fakeregfile_64x64] 0]
set pchash_master [$pchash getMaster]
set pchash_width [to_microns [$pchash_master getWidth]]
set pchash_height [to_microns [$pchash_master getHeight]]
set pchash_x [expr {$core_right - $pchash_width}]
set pchash_y [expr {$core_top - $pchash_height - 0.05}]
place_macro_at $pchash $pchash_x $pchash_y MX

# pins
set corner_end [expr {$pchash_x - $macro_row_halo}]
set corner_begin [expr {$corner_end - $corner_span}]
pin_region bottom 2 [expr {$die_width - 2}] {ld*_* al_*}
pin_region top 2 [expr {$corner_begin - 1}] {st*_* sn_*}
pin_region top $corner_begin $corner_end {vio_* lq_head* sq_* clk rst_n scan_*}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# room beside the macro pins and the port edges
keepout [expr {$pchash_x - $macro_row_halo - $macro_keepout_depth}] $pchash_y \
  [expr {$pchash_x - $macro_row_halo}] $core_top $macro_keepout_density
keepout $core_margin $core_margin $core_right [expr {$core_margin + $port_keepout_depth}] $port_keepout_density
keepout $core_margin [expr {$core_top - $port_keepout_depth}] \
  [expr {$pchash_x - $macro_row_halo - $macro_keepout_depth}] $core_top $port_keepout_density

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing 0.096 -pitch $m6_strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# u_pchash draws 6.7 mW through its thin M4 pins, and with the core's M5 straps 2 to 3 um from
# the pins' middle the drop there was 1.44% (bank run 9), so it has M5 straps of its own at a
# quarter of the core's pitch, clear of its signal pins along the west edge. Its grid reaches half the rows' halo: at the full halo the rail
# along the rows' edge below it lost the core's straps and had no via.
define_pdn_grid -name macro -macro -cells [$pchash_master getName] -halo [lrepeat 4 [expr {$macro_row_halo / 2}]]
add_pdn_stripe -grid macro -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $macro_m5_pitch \
  -offset $macro_m5_offset
add_pdn_connect -grid macro -layers {M2 M5}
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
pdngen
