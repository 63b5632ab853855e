# dispatch ports slot by slot, each slot's fields in turn
proc dispatch_pin_order {} {
  set slots 8
  set order {}
  for {set slot 0} {$slot < $slots} {incr slot} {
    foreach bus {dsp_valid dsp_load dsp_store dsp_pc dsp_rob dsp_lqid dsp_wait_valid dsp_wait_rob} {
      set bits 0
      foreach name [port_names "${bus}*"] {
        if {[regexp "^${bus}\\\[\[0-9\]+\\\]\$" $name]} { incr bits }
      }
      if {$bits == 0 || $bits % $slots != 0} {
        error "port $bus has $bits bits, not a multiple of $slots slots"
      }
      set width [expr {$bits / $slots}]
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend order "$bus\[[expr {$slot * $width + $bit}]\]"
      }
    }
  }
  lappend order dsp_ready
  set all [port_names {dsp_*}]
  if {[llength $all] != [llength $order]} {
    error "[llength $all] dispatch ports, [llength $order] in the slot order"
  }
  return $order
}

set die_width [expr {$core_sites * $site_width + 2 * $core_margin}]
set die_height [expr {$core_rows * $row_height + 2 * $core_margin}]
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl
set_layers

# ssit rows at the north and south ends, flush with the east edge, a gap from the die edge
# Each pair faces its pins across a pin channel. The south row is the north row mirrored
# about the middle, so that every macro's read data leaves toward the LFST.
set ssit [instances_of fakeram7_256x32]
if {[llength $ssit] != 8} {
  error "expected 8 SSIT macros, found [llength $ssit]"
}
set macro_width [to_microns [[[lindex $ssit 0] getMaster] getWidth]]
set macro_height [to_microns [[[lindex $ssit 0] getMaster] getHeight]]
set row_width [expr {4 * $macro_width + 2 * $pin_channel + $pair_gap}]
set row_x [expr {$core_right - $row_width}]
set offsets [list 0 [expr {$macro_width + $pin_channel}] \
  [expr {2 * $macro_width + $pin_channel + $pair_gap}] [expr {3 * $macro_width + 2 * $pin_channel + $pair_gap}]]
set north_y [expr {$core_top - $macro_height - $macro_edge_gap - 0.05}]
set south_y [expr {$core_margin + $macro_edge_gap + 0.05}]
foreach inst [lrange $ssit 0 3] offset $offsets orientation {MY R0 MY R0} {
  place_macro_at $inst [expr {$row_x + $offset}] $north_y $orientation
}
foreach inst [lrange $ssit 4 7] offset $offsets orientation {R180 MX R180 MX} {
  place_macro_at $inst [expr {$row_x + $offset}] $south_y $orientation
}

# No cell stands between a macro row and the die edge. That gap is for the wires into the pin
# channels' outer ends, and registers placed there had the latest clock of the block (u_lfst
# entries 104 to 107 under the south row, 32 ps after the mean at SS, run 7), since the tree
# reached them only around the row. The rows there end west of the macro rows.
set row_end [expr {$row_x - $macro_row_halo}]
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  set y1 [to_microns [$box yMin]]
  set y2 [to_microns [$box yMax]]
  if {!($y1 >= $north_y + $macro_height - 0.001 || $y2 <= $south_y + 0.001)} { continue }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set origin [$box xMin]
  set sites [expr {int(([to_dbu $row_end] - $origin) / $spacing)}]
  odb::dbRow_destroy $row
  odb::dbRow_create [ord::get_db_block] $name $site $origin [$box yMin] $orient HORIZONTAL $sites $spacing
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# room in the pin channels and along the port edges
foreach y [list $north_y $south_y] {
  foreach pair {0 2} {
    set channel_x [expr {$row_x + [lindex $offsets $pair] + $macro_width}]
    keepout $channel_x $y [expr {$channel_x + $pin_channel}] [expr {$y + $macro_height}] $channel_keepout_density
  }
}
keepout $core_margin [expr {$core_top - $port_keepout_depth}] $row_x $core_top $port_keepout_density
keepout $core_margin $core_margin [expr {$core_margin + $port_keepout_depth}] $core_top $port_keepout_density
# The dispatch wires come down the north row's west face from the pins beside it, and at its
# south-west corner the router found more nets than tracks (one short left, run 11).
keepout [expr {$row_x - $macro_row_halo - $row_face_depth}] [expr {$north_y - $row_face_depth}] \
  [expr {$row_x - $macro_row_halo}] $core_top $channel_keepout_density

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing 0.072 -pitch $m5_strap_pitch -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
define_pdn_grid -name macro -macro -cells [[[lindex $ssit 0] getMaster] getName] -halo [lrepeat 4 $macro_row_halo]
add_pdn_connect -grid macro -layers {M4 M5}
pdngen

# pins, once the straps stand
# The dispatch pins face the top's dispatch registers in the strip above the predictor, so that
# each port wire drops straight down to its register and on to this pin.
pin_row_names top $dispatch_pin_margin [expr {$row_x - $macro_row_halo - $dispatch_pin_margin}] \
  $dispatch_pin_layer [dispatch_pin_order] 1
foreach {patterns low high} $west_pin_spans {
  pin_region left [expr {$low * $die_height}] [expr {$high * $die_height}] $patterns
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
