# the revision's repair on extracted wires: slew and hold under the revised constraints, then
# route and extract again
if {[info exists ::hold_cells]} {
  unset_dont_use $::hold_cells
}
set hold_args {}
if {$::eco_hold_missed_only} {
  lappend hold_args -hold_missed_only
}
repair_routed_timing -hold_margin $::eco_hold_margin -hold_args $hold_args -extract_args [list -ext_model_file $::extraction_rules]
if {[info exists ::hold_cells]} {
  set_dont_use $::hold_cells
}

# The rounds end where a repair in the crowded pin channels reroutes its neighbours and costs
# setup. Each net that they leave over its slew limit by the router's extraction, or over or
# within the open margin under it by the open one, is mended on its own instead: it is routed
# again ahead of the others and kept short, or a weak buffer or inverter driving it is made
# stronger where it stands, or its driver takes the same cell in the fastest threshold flavor,
# whose outline and pins are the same, or a buffer with a small input goes beside the driver,
# or one buffer goes part way along its wire, tried at a few places and sizes. A try is
# taken back where the net misses the margin, more pins go over the limit, setup or hold is
# lost, or the route is not clean. A change can throw neighbours over the limit, so the check is
# repeated, and a net that no try mended is not tried again. A port's wire is also tried at
# double width and spacing, and an input port's by moving its one buffer beside the pin.
set block [ord::get_db_block]
set mended 0
set tried [dict create]
for {set pass 1} {$pass <= $::eco_mend_passes} {incr pass} {
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  set split_nets [slew_violations $::report_dir/repair_slew.rpt]
  open_extraction repair_check
  dict for {name limit} [slew_violations $::report_dir/repair_check_slew.rpt $::eco_open_margin] {
    if {![dict exists $split_nets $name] || $limit < [dict get $split_nets $name]} {
      dict set split_nets $name $limit
    }
  }
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  puts "mending pass $pass: [dict size $split_nets] nets over their slew limit"
  if {[dict size $split_nets] == 0} { break }

  set over [slew_pin_count $::report_dir/split_slew.rpt]
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  dict for {name limit} $split_nets {
    if {[dict exists $tried $name]} { continue }
    dict set tried $name 1
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getSigType] eq "CLOCK"} { continue }
    set driver [$net getFirstOutput]
    set port ""
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set port $bterm }
      }
      if {$port eq ""} { continue }
    } elseif {[dict exists $::base_clock_tree [[$driver getInst] getName]]} {
      continue
    }
    set timing_net [get_nets -quiet $name]
    if {$timing_net eq ""} { continue }
    set target [expr {$limit * (1.0 - $::eco_mend_margin / 100.0)}]

    set tries [list [list reroute $::eco_reroute_stretch]]
    if {$port ne ""} {
      # An input port's wire can have no row near its pin for a buffer (scan_in[12] of top run 53
      # runs 100 um along the die edge under the predictor, 70.7 ps by the open extraction), so it
      # is first routed again with a wide rule, which took it to 53.5 ps. Else its one buffer is
      # moved beside the pin, so that the port drives a short wire and the buffer the long one.
      lappend tries [list wide $::eco_port_rule_layers]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [$iterm getInst] }
      }
      if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]] \
          && ![dict exists $::base_clock_tree [[lindex $loads 0] getName]]} {
        lappend tries [list pull [lindex $loads 0]]
      }
    } else {
      # an output port's wire has no load pin for a buffer to take over, and a wide rule took
      # dsp_wait_rob[24] of top run 53 from 83.7 to 59.3 ps, where a stronger driver rerouted
      # its neighbours over the limit
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr sinks }
      }
      if {$sinks == 0} {
        lappend tries [list wide $::eco_port_rule_layers]
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[regexp {^(BUF|INV)x([0-9]+)} $driver_master -> kind size] && $size < $::eco_strong_size} {
        lappend tries [list resize [dict get $::eco_strong_drivers $kind]]
      }
      # A full adder's sum output (FAx1 in RVT) rises by about 30 ps per fF at SS, and no route or
      # buffer behind it came under 70 ps (75.4 ps, predictor run 19); in SLVT about 20 ps per fF.
      if {[regexp {^(.+_ASAP7_75t_)(R|L)$} $driver_master -> stem]} {
        lappend tries [list resize ${stem}SL]
      }
      if {$sinks > 0} {
        foreach cell $::eco_driver_buffers {
          lappend tries [list split [list 0.0 $cell]]
        }
        foreach share $::eco_split_shares {
          foreach cell $::eco_split_buffers {
            lappend tries [list split [list $share $cell]]
          }
        }
      }
    }

    foreach try $tries {
      lassign $try kind value
      begin_trial
      global_route -start_incremental
      set output_net {}
      set route_args {}
      if {$kind eq "reroute"} {
        set box [$net getTermBBox]
        set length [expr {max(10.0, $value * [to_microns [expr {[$box dx] + [$box dy]}]])}]
        set description [format "rerouted first within %.1f um" $length]
        set_net_routing -max_length $length [list $name]
        odb::dbWire_destroy [$net getWire]
        set route_args [list -first_nets [list $name]]
      } elseif {$kind eq "wide"} {
        set description "routed again at double width and spacing on $value"
        if {[$block findNonDefaultRule eco_port_wide] eq "NULL"} {
          create_ndr -name eco_port_wide -width [list $value *2] -spacing [list $value *2]
        }
        assign_ndr -ndr eco_port_wide -net $name
        odb::dbWire_destroy [$net getWire]
        set route_args [list -first_nets [list $name]]
      } elseif {$kind eq "resize"} {
        set description "[$driver_inst getName] made $value"
        replace_cell [get_cells [$driver_inst getName]] $value
        $driver_inst setPlacementStatus PLACED
        detailed_placement
        $driver_inst setPlacementStatus FIRM
      } elseif {$kind eq "pull"} {
        set inst $value
        set description "[$inst getName] moved beside [$port getName]"
        set box [$port getBBox]
        set core [$block getCoreArea]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
        set output_net [get_nets -of_objects [get_pins [$inst getName]/Y]]
        foreach moved_net [list $net [[$inst findITerm Y] getNet]] {
          if {[$moved_net getWire] ne "NULL"} { odb::dbWire_destroy [$moved_net getWire] }
        }
        $inst setPlacementStatus PLACED
        $inst setLocation $x $y
        detailed_placement
        $inst setPlacementStatus FIRM
      } else {
        lassign $value share cell
        set location [route_point $net $share]
        set description [format "split by %s at %.2f of its wire (%.1f %.1f um)" $cell $share {*}$location]
        set loads {}
        foreach pin [get_pins -of_objects $timing_net] {
          if {[get_property $pin direction] eq "input"} { lappend loads $pin }
        }
        set buffer [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
          -buffer_name eco_split -net_name eco_split]
        set output_net [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
        detailed_placement
      }
      global_route -end_incremental
      detailed_route {*}$route_args
      detailed_route -check_only -output_drc $::report_dir/split_drc.rpt
      extract_parasitics -ext_model_file $::extraction_rules -for_timing

      # an output port's own pin counts, with its load
      set judged_pins [concat [get_pins -of_objects [concat $timing_net $output_net]] \
        [get_ports -quiet -of_objects [concat $timing_net $output_net]]]
      set slew 0.0
      foreach pin $judged_pins {
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set new_over [slew_pin_count $::report_dir/split_slew.rpt]
      set new_setup [sta::worst_slack_cmd max]
      set new_hold [sta::worst_slack_cmd min]
      set sound [expr {$new_over <= $over && [file size $::report_dir/split_drc.rpt] == 0 \
        && $new_setup >= min($setup, 0.0) && $new_hold >= min($hold, ($::eco_hold_margin - $::eco_hold_give) * 1e-12)}]
      set kept [expr {$sound && $slew <= $target}]
      set note ""

      # a net under its limit but not under the margin is judged on the open extraction itself
      if {$sound && !$kept && $slew <= $limit} {
        open_extraction mend_check
        set open_slew 0.0
        foreach pin $judged_pins {
          set open_slew [expr {max($open_slew, [get_property $pin slew_max])}]
        }
        set kept [expr {$open_slew <= $limit * (1.0 - $::eco_open_margin / 100.0)}]
        set note [format ", %.1f ps by the open extraction" $open_slew]
        extract_parasitics -ext_model_file $::extraction_rules -for_timing
      }
      puts [format "%s, %s: slew %.1f ps for %.1f%s, %d pins over, setup %.1f ps, hold %.1f ps, %s" \
        $name $description $slew $target $note $new_over [expr {$new_setup * 1e12}] [expr {$new_hold * 1e12}] \
        [expr {$kept ? "kept" : "undone"}]]
      if {$kept} {
        end_trial -keep
        incr mended
        set over $new_over
        set setup $new_setup
        set hold $new_hold
        break
      }
      end_trial -undo
      if {$kind eq "reroute"} {
        set_net_routing -reset [list $name]
      } elseif {$kind eq "wide"} {
        [$block findNet $name] setNonDefaultRule NULL
      }
    }
  }
}
file delete $::report_dir/split_drc.rpt $::report_dir/split_slew.rpt
puts "$mended nets mended after the repair's rounds"

puts "wiring faults after repair: [check_wiring]"
detailed_route -check_only -output_drc $::report_dir/route_drc.rpt
