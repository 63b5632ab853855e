proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef [concat $::macro_lefs $::block_lefs] { read_lef $lef }
  if {$::timing_corners eq "slow"} {
    foreach lib [concat $::slow_libs $::macro_libs $::block_slow_libs] { read_liberty $lib }
    return
  }
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    set libs [dict get [list slow $::slow_libs fast $::fast_libs] $corner]
    set block_libs [dict get [list slow $::block_slow_libs fast $::block_fast_libs] $corner]
    foreach lib [concat $libs $::macro_libs $block_libs] { read_liberty -corner $corner $lib }
  }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  if {[info exists ::signal_wire_layer]} {
    set_wire_rc -signal -layer $::signal_wire_layer
  }
  set_dont_use $::dont_use_cells
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

proc open_stage {stage} {
  if {$stage in {cts groute route}} {
    set ::clock_tree_built 1
  }
  read_views
  read_db $::build_dir/$stage.odb
  read_constraints
  set_layers
}

proc save_stage {stage args} {
  write_db $::build_dir/$stage.odb
  if {"-def" in $args} {
    write_def $::build_dir/$stage.def
  }
}

proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
  return [expr {round(round($value / $grid) * $grid * 1000.0) / 1000.0}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000.0) / 1000.0}]
}

# pins of one group on one edge, between two offsets along that edge
proc pin_region {edge begin end patterns} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    error "no ports match $patterns"
  }
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
}

proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

proc report_stage {stage} {
  set file $::report_dir/$stage.rpt
  report_checks -path_delay max -group_path_count $::report_paths -format full_clock_expanded -fields {slew cap fanout} > $file
  report_checks -path_delay min -group_path_count 5 >> $file
  report_tns >> $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_design_area >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set block [ord::get_db_block]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} { continue }
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} { continue }
    incr cells
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f" \
    $::level $stage $wns $tns $hold $cells $cell_area]
  puts $line
  set summary [open $::report_dir/$stage.summary w]
  puts $summary $line
  close $summary
  if {[file exists flow/$::level/interfaces.tcl]} {
    uplevel #0 [list set stage $stage]
    uplevel #0 {source flow/$level/interfaces.tcl}
  }
}

# standard cells over the rows that the macros and blockages leave
proc row_utilization {} {
  set block [ord::get_db_block]
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
  }
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} { continue }
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  return [expr {$cell_area / $row_area}]
}

proc place_density {} {
  set density [expr {[row_utilization] + $::place_density_margin}]
  puts [format "placement density %.3f" $density]
  return [expr {min(0.92, $density)}]
}

# Low-density areas are kept as partial blockages only while cells are placed, because
# the placement check refuses taps that lie under any blockage. The floorplan records them.
proc keepout {x1 y1 x2 y2 density} {
  set file [open $::build_dir/keepouts.tcl a]
  puts $file [list create_blockage -region [list $x1 $y1 $x2 $y2] -max_density $density]
  close $file
}

proc keepouts_on {} {
  set blockages {}
  set file [open $::build_dir/keepouts.tcl]
  foreach line [split [read $file] \n] {
    if {$line ne ""} {
      lappend blockages [eval $line]
    }
  }
  close $file
  return $blockages
}

proc keepouts_off {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm QN] ne "NULL"}]
}

# registers behind input ports or ahead of output ports, through at most one buffer or inverter
proc port_registers {pattern} {
  set block [ord::get_db_block]
  set found {}
  foreach name [port_names $pattern] {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_register $inst]} {
          lappend found $inst
        } elseif {[$iterm isInputSignal] && [[$inst getMaster] getName] ne ""} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              foreach load [[$output getNet] getITerms] {
                if {[is_register [$load getInst]]} { lappend found [$load getInst] }
              }
            }
          }
        }
      }
    } else {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        if {![is_register $inst]} {
          set input [$inst findITerm A]
          if {$input eq "NULL" || [$input getNet] eq "NULL"} { continue }
          foreach driver [[$input getNet] getITerms] {
            if {[$driver isOutputSignal]} { set inst [$driver getInst] }
          }
        }
        if {[is_register $inst]} { lappend found $inst }
      }
    }
  }
  return [lsort -unique $found]
}

# cells that must stay inside one of the boxes, while others may share them
proc fence {name boxes insts} {
  if {[llength $insts] == 0} {
    error "fence $name has no cells"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells"
}

proc cells_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    error "no cells match $pattern"
  }
  return $found
}

# x range, in microns, of an instance's pins that match the patterns
proc pin_span {inst patterns} {
  set xs {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend xs [to_microns $x] }
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "[$inst getName] has no pins that match $patterns"
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# ports of one group on one layer along an edge, every other track, clear of the straps
proc pin_row {edge begin end layer patterns} {
  pin_row_names $edge $begin $end $layer [lsort -dictionary [port_names $patterns]] 2
}

# x of the free tracks of a vertical layer between two x, apart by a number of tracks, clear of
# the supply straps that stand and of the reserved spans (straps still to come)
proc free_tracks {begin end layer track_step {reserved {}}} {
  set block [ord::get_db_block]
  set tech_layer [[$block getTech] findLayer $layer]
  set straps $reserved
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $tech_layer} {
          lappend straps [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
        }
      }
    }
  }
  set pitch [to_microns [$tech_layer getPitch]]
  set clearance [expr {2 * $pitch}]
  set spacing [expr {$track_step * $pitch}]
  set free {}
  foreach track [[$block findTrackGrid $tech_layer] getGridX] {
    set x [to_microns $track]
    if {$x < $begin || $x > $end} { continue }
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 1] + $clearance} { set clear 0 }
    }
    if {$clear && ([llength $free] == 0 || $x - [lindex $free end] >= $spacing - 0.001)} {
      lappend free $x
    }
  }
  return $free
}

# ports in the given order, west to east, spread evenly over the free tracks of a vertical layer
proc pin_row_names {edge begin end layer names track_step {reserved {}}} {
  set block [ord::get_db_block]
  set free [free_tracks $begin $end $layer $track_step $reserved]
  set count [llength $names]
  if {$count > [llength $free]} {
    error "$count ports need more than the [llength $free] tracks of $layer on the $edge edge"
  }
  set y [expr {$edge eq "top" ? [to_microns [[$block getDieArea] yMax]] : 0.0}]
  set step [expr {double([llength $free]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $free [expr {int($index * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer $layer -location [list $x $y] -force_to_die_boundary
  }
  puts "pin row $edge $layer: $count ports over [llength $free] tracks"
}

# One buffer for each group of registers that a net feeds, so that the net reaches each group
# by its own path. The buffers are kept from the repair, which would otherwise take them out again.
proc split_loads {name groups locations} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::split_buffer]
  set nets {}
  foreach group $groups {
    foreach inst $group {
      set iterm [$inst findITerm D]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        dict lappend nets [[$iterm getNet] getName] $iterm
      }
    }
  }
  set buffers [lrepeat [llength $groups] {}]
  set count 0
  dict for {net_name iterms} $nets {
    set reached {}
    foreach group $groups {
      set pins {}
      foreach iterm $iterms {
        if {[$iterm getInst] in $group} { lappend pins $iterm }
      }
      lappend reached $pins
    }
    if {[llength [lsearch -all -not -exact $reached {}]] < 2} { continue }
    set net [$block findNet $net_name]
    set index 0
    foreach pins $reached location $locations {
      if {[llength $pins] > 0} {
        set buffer [odb::dbInst_create $block $master ${name}_${index}_$count]
        set branch [odb::dbNet_create $block ${name}_wire_${index}_$count]
        foreach iterm $pins {
          $iterm disconnect
          $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        $buffer setLocation [to_dbu [lindex $location 0]] [to_dbu [lindex $location 1]]
        $buffer setPlacementStatus PLACED
        $buffer setDoNotTouch 1
        lset buffers $index [concat [lindex $buffers $index] [list $buffer]]
      }
      incr index
    }
    incr count
  }
  puts "$name: $count nets split"
  return $buffers
}

proc is_clock_pin {iterm} {
  set pin [[$iterm getMTerm] getName]
  set master [[$iterm getInst] getMaster]
  return [expr {[$master isBlock] && $pin in {clk wclk rclk}}]
}

# The tree builder would give the memories a tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off before the tree is built and joined to it after.
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [is_partition $inst]} { continue }
    foreach iterm [$inst getITerms] {
      if {[is_clock_pin $iterm] && [$iterm getNet] ne "NULL"} {
        lappend detached [list $iterm [$iterm getNet]]
        $iterm disconnect
      }
    }
  }
  puts "[llength $detached] macro clock pins taken off the tree"
  return $detached
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] getName] in $::block_masters}]
}

proc is_buffer_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# Each memory gets a buffer of its own at its clock pin, beside the nearest last-level buffer
# below its old net and fed from the same net, so that it is clocked at the registers' time.
# Hung on a leaf net as a plain load, a memory 45 um away came 150 ps late.
proc attach_macro_clocks {detached} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set pins {}
  foreach entry $detached {
    lassign $entry iterm root
    dict lappend pins [[$iterm getInst] getName] $entry
  }
  set count 0
  set buffers {}
  dict for {name entries} $pins {
    lassign [lindex $entries 0] first root
    set leaves [leaf_drivers $root]
    lassign [$first getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach driver $leaves {
      set box [[$driver getInst] getBBox]
      set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
      if {$distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set source $root
    if {$best ne ""} {
      set source [[[$best getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master macro_clock_buffer_$count]
    set net [odb::dbNet_create $block macro_clock_$count]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach entry $entries {
      [lindex $entry 0] connect $net
    }
    set width [[$buffer getMaster] getWidth]
    $buffer setLocation [expr {$x - 2 * $width}] $y
    $buffer setPlacementStatus PLACED
    puts [format "%s clocked by %s from %s" $name [$buffer getName] [$source getName]]
    lappend buffers [list $buffer $root [lindex $entries 0 0]]
    incr count
  }
  if {[info exists ::macro_clock_by_arrival] && $::macro_clock_by_arrival} {
    detailed_placement
    foreach entry $buffers {
      hang_by_arrival {*}$entry
    }
  }
}

# last-level buffers of the tree below a net, through buffers only
# A memory's clock buffer moves to the tree net, within the reach, that brings the memory's clock
# pin nearest the registers' mean arrival, each candidate measured on the placed buffer. Hung on
# the nearest leaf's input, the predictor's memories were clocked 46 ps before and 33 ps after
# that mean at SS (run 9), and the south row's pins lie in the edge gap, far from any leaf.
proc pin_arrival {iterm} {
  get_property [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc hang_by_arrival {buffer root macro_pin} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  if {![info exists ::register_mean_arrival]} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
      set sum [expr {$sum + $arrival}]
      incr count
    }
    set ::register_mean_arrival [expr {$sum / $count}]
  }
  set input [$buffer findITerm A]
  set delay [expr {[pin_arrival $macro_pin] - [pin_arrival [[$input getNet] getFirstOutput]]}]
  lassign [$macro_pin getAvgXY] found x y

  # tree nets in reach, by the arrival that the present delay behind them would give
  set candidates {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[is_buffer_cell $inst] && [$iterm isInputSignal] && ![string match macro_clock_buffer_* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match macro_clock_buffer_* [[$driver getInst] getName]]} { continue }
    set box [[$driver getInst] getBBox]
    if {[to_microns [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]] > $::macro_clock_reach} { continue }
    set error [expr {abs([pin_arrival $driver] + $delay - $::register_mean_arrival)}]
    lappend candidates [list $net $error]
  }

  # The best few that keep the net's pins within the slew bound, measured in order of their
  # estimated arrival. A net within the bound is taken before any other, since two such inputs on
  # one leaf net reached 72 ps at SS after routing (predictor run 17).
  set best [$input getNet]
  set best_error [expr {abs([pin_arrival $macro_pin] - $::register_mean_arrival)}]
  set best_slew [net_input_slew $best]
  set fitting 0
  foreach candidate [lsort -real -index 1 $candidates] {
    if {$fitting >= $::macro_clock_trials} { break }
    $input disconnect
    $input connect [lindex $candidate 0]
    estimate_parasitics -placement
    set error [expr {abs([pin_arrival $macro_pin] - $::register_mean_arrival)}]
    set slew [net_input_slew [lindex $candidate 0]]
    set fits [expr {$slew <= $::macro_clock_max_slew}]
    incr fitting $fits
    set best_fits [expr {$best_slew <= $::macro_clock_max_slew}]
    if {($fits && !$best_fits) || ($fits == $best_fits && $error < $best_error)} {
      set best [lindex $candidate 0]
      set best_error $error
      set best_slew $slew
    }
  }
  $input disconnect
  $input connect $best
  puts [format "%s hangs on %s, %.1f ps from the registers' mean arrival of %.1f ps, %.1f ps of slew on the net" \
    [$buffer getName] [$best getName] $best_error $::register_mean_arrival $best_slew]
}

# A memory's clock buffer stands at the memory's clock pin. Where its input still reads over the
# bound once routed, the tree net it hangs on runs far to reach it: u_ssit7's buffer hung 87 um
# below its leaf driver and read 71.4 ps at SS (predictor run 19). Such a buffer gets a repeater
# of its own kind halfway along that run, and the tree net is routed again; every other cell
# keeps its site. The repeater's delay also brings that memory toward the registers' mean
# arrival, which it met 19 ps early. Moved at the tree stage, ahead of the repairs, the buffer
# itself changed their course, and the routed setup slack fell from +36.2 to +22.2 ps and the
# memory side's input setup times rose by up to 55 ps (predictor run 22); moved once routed, the
# memory's 25 fF clock pin at the end of its own longer wire read 63.4 ps halfway and 70.8 ps 60%
# of the way at double width (predictor runs 23 and 24).
proc repeat_far_macro_clocks {bound} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  set_propagated_clock [all_clocks]
  set far {}
  foreach buffer [cells_named macro_clock_buffer_*] {
    set slew [get_property [get_pins [$buffer getName]/A] slew_max]
    puts [format "%s input %.1f ps at the slow corner" [$buffer getName] $slew]
    if {$slew > $bound} { lappend far $buffer }
  }
  if {[llength $far] == 0} { return }
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  set repeaters {}
  foreach buffer $far {
    regexp {([0-9]+)$} [$buffer getName] -> index
    set input [$buffer findITerm A]
    set net [$input getNet]
    set box [[[$net getFirstOutput] getInst] getBBox]
    lassign [$input getAvgXY] found x y
    set repeater [odb::dbInst_create $block $master macro_clock_repeater_$index]
    set feed [odb::dbNet_create $block macro_clock_feed_$index]
    $feed setSigType CLOCK
    $input disconnect
    $input connect $feed
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $feed
    $repeater setLocation [expr {([$box xCenter] + $x - [$master getWidth]) / 2}] \
      [expr {([$box yCenter] + $y - [$master getHeight]) / 2}]
    $repeater setPlacementStatus PLACED
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend repeaters [list $buffer $repeater]
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/finish_drc.rpt
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  foreach entry $repeaters {
    lassign $entry buffer repeater
    set pin [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]] -filter "direction == input"]
    puts [format "%s repeated by %s: inputs %.1f and %.1f ps, memory clock pin %.1f ps at the slow corner, arrival %.1f ps" \
      [$buffer getName] [$repeater getName] [get_property [get_pins [$repeater getName]/A] slew_max] \
      [get_property [get_pins [$buffer getName]/A] slew_max] [get_property $pin slew_max] [get_property $pin arrival_max_rise]]
  }
}

# worst estimated slew at the net's sink pins, in ps
proc net_input_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    foreach side {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $side]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc leaf_drivers {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set feeds_register 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[is_buffer_cell $inst] && [$load isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      } elseif {[[$load getMTerm] getName] eq "CLK"} {
        set feeds_register 1
      }
    }
    if {$feeds_register && $net ne $root} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} { lappend leaves $driver }
      }
    }
  }
  return $leaves
}

# extracted wires for timing, read once a corner
proc load_extraction {spef} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
}

# hold repair, with the level's own hold cells allowed for it alone
proc repair_hold {} {
  if {[info exists ::hold_cells]} {
    unset_dont_use $::hold_cells
  }
  if {[info exists ::hold_missed_only] && $::hold_missed_only} {
    source $::env(REPAIR_HOLD_TCL)
  } else {
    repair_timing -hold -hold_margin $::hold_margin
  }
  if {[info exists ::hold_cells]} {
    set_dont_use $::hold_cells
  }
}

# The tree's buffers join no fence, so the legalizer pushed the leaf buffers of the dispatch
# registers out of their fence, 24 um from their registers, and those registers came 36 ps late.
# A leaf buffer within reach of a fence that holds all its registers joins it and moves to their
# middle, since the tree had left it at the fence's end, 20 um away (run 40).
proc fence_clock_buffers {reach} {
  set block [ord::get_db_block]
  set joined 0
  set parents [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![string match clkbuf_* [$inst getName]]} { continue }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { continue }
    set groups {}
    set leaf 1
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      if {![is_register [$load getInst]]} { set leaf 0 }
      set group [[$load getInst] getGroup]
      lappend groups [expr {$group eq "NULL" ? "none" : [$group getName]}]
    }
    set groups [lsort -unique $groups]
    if {!$leaf || [llength $groups] != 1 || $groups eq "none"} { continue }
    set group [$block findGroup $groups]
    lassign [$inst getLocation] x y
    set distance 1e9
    foreach box [[$group getRegion] getBoundaries] {
      set dx [expr {max(0, [$box xMin] - $x, $x - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y, $y - [$box yMax])}]
      set distance [expr {min($distance, [to_microns [expr {$dx + $dy}]])}]
    }
    if {$distance > $reach} { continue }
    $group addInst $inst
    set xs {}
    set ys {}
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      lassign [[$load getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    incr joined
    set parent [driver_of [$inst findITerm A]]
    if {$parent ne "NULL"} { dict set parents [$parent getName] $parent }
  }
  puts "leaf clock buffers joined to their registers' fences: $joined"

  # The moved leaves stretched their parent's net along the fence (65 um from the parent to the
  # farthest, 76 ps at SS, run 43), so each parent moves to the middle of its loads' span.
  set centred 0
  dict for {name parent} $parents {
    if {[$parent getGroup] ne "NULL" || ![string match clkbuf_* $name]} { continue }
    set xs {}
    set ys {}
    foreach load [[[$parent findITerm Y] getNet] getITerms] {
      if {![$load isInputSignal]} { continue }
      lassign [[$load getInst] getLocation] load_x load_y
      lappend xs $load_x
      lappend ys $load_y
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    $parent setLocation [expr {([lindex $xs 0] + [lindex $xs end]) / 2}] [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    incr centred
  }
  puts "parents of those leaves centred on their loads: $centred"
}

proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return NULL }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  return NULL
}

# Clock buffers side by side in one row drew their current through a single pair of rail vias
# and read 2% of drop in sign-off (top run 37), so the tree's buffers outside fences keep some
# sites apart. Inside a fence the padding pushed cells far (304 um, run 38).
proc pad_clock_buffers {sites} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [$inst getGroup] eq "NULL"} { lappend names [$inst getName] }
  }
  if {[llength $names] > 0} {
    set_placement_padding -instances [get_cells $names] -left $sites -right $sites
  }
}

# hold slack and the cell's own delay on the worst hold path through a pin, at one corner
proc hold_through {pin corner} {
  with_output_to_variable text [list report_checks -path_delay min -corner $corner -through [get_pins $pin] -digits 3]
  set slack ""
  set delay 0.0
  foreach line [split $text \n] {
    if {[regexp {^\s*([-0-9.]+)\s+slack} $line -> value]} { set slack $value }
    if {![catch {lindex $line 3} word] && $word eq $pin && [string is double -strict [lindex $line 0]]} { set delay [lindex $line 0] }
  }
  return [list $slack $delay]
}

# The hold repair steps in whole hold cells of about 35 ps at FF, and each stage adds more where
# the wires' estimate moved the budgets, so the top's port registers ended 35 to 75 ps over their
# margin at FF (run 37). A hold cell goes again where every corner keeps the margin and the guard
# without it.
proc recover_hold_cells {margin guard} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst isDoNotTouch]} { continue }
    set master [[$inst getMaster] getName]
    if {[llength [lmap pattern $::hold_cells { if {[string match $pattern $master]} { set pattern } else { continue } }]] == 0} {
      continue
    }
    lappend candidates [$inst getName]
  }
  set removed 0
  foreach name $candidates {
    set pin $name/Y
    set keep 0
    foreach corner $::timing_corners {
      lassign [hold_through $pin $corner] slack delay
      if {$slack eq "" || $slack - $delay < $margin + $guard} {
        set keep 1
        break
      }
    }
    if {$keep} { continue }
    # with no instance named, remove_buffers would strip every buffer, the clock tree's too
    if {[$block findInst $name] eq "NULL"} { continue }
    remove_buffers $name
    incr removed
  }
  puts "hold cells recovered: $removed of [llength $candidates]"

  # the rest to a smaller hold cell where every corner keeps the margin and the guard
  set smaller 0
  foreach name $candidates {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { continue }
    set master [[$inst getMaster] getName]
    if {![regexp {^HB([0-9])xp67(_ASAP7_75t_.*)$} $master -> size suffix]} { continue }
    for {set other 1} {$other < $size} {incr other} {
      replace_cell $name HB${other}xp67$suffix
      set keep 1
      foreach corner $::timing_corners {
        lassign [hold_through $name/Y $corner] slack delay
        if {$slack eq "" || $slack < $margin + $guard} {
          set keep 0
          break
        }
      }
      if {$keep} {
        incr smaller
        break
      }
      replace_cell $name $master
    }
  }
  puts "hold cells made smaller: $smaller"
}

# buffers of the clock trees, through clock gates, from the clock ports down
proc clock_tree_buffers {} {
  set found {}
  set nets {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "CLOCK" || [$bterm getName] in {clk pclk}} {
      if {[$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $found [$inst getName]]} { continue }
      if {![is_buffer_cell $inst] && ![string match ICG* [[$inst getMaster] getName]]} { continue }
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return [dict keys $found]
}

# Setup repair on global routes may delay a late register's clock with a buffer of its own, which
# put u_picker.fl_valid 31.7 ps after the mean (run 41, limit 30). Such buffers go again, and the
# routed repair mends their paths on real wires.
proc remove_new_clock_buffers {before} {
  set added {}
  foreach name [clock_tree_buffers] {
    if {[lsearch -exact -sorted $before $name] < 0} { lappend added $name }
  }
  if {[llength $added] > 0} {
    remove_buffers {*}$added
  }
  puts "clock buffers of the repair taken out: [llength $added]"
}
