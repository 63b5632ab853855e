set timing_corners {slow fast}
source flow/lib/common.tcl

# A setup miss left after routing can be a detour: a single-input cell placed away from both its
# driver and its load, with buffers strung along the way. The path's single-load buffers are taken
# out, each single-input cell moves to the middle of its driver and load, and the touched nets are
# routed again.
proc straighten_setup_misses {} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1]
  puts "setup misses after routing: [llength $paths]"
  if {[llength $paths] == 0} { return }

  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  global_route -start_incremental

  # path buffers out, loads onto the buffer's input net
  set chains {}
  set endpoints {}
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "  %s slack %.1f ps" $endpoint [get_property $path slack]]
    lappend endpoints $endpoint
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output"} {
        lappend chains [get_full_name [get_cells -of_objects $pin]]
      }
    }
  }
  set rerouted {}
  set moving {}
  foreach name $chains {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] ne "CORE"} { continue }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    set output [$inst getFirstOutput]
    if {[llength $inputs] != 1 || $output eq "NULL"} { continue }
    set loads [[$output getNet] getITerms]
    if {[llength $loads] != 2 || [llength [[$output getNet] getBTerms]] > 0} { continue }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && ![$inst isDoNotTouch]} {
      set source [[lindex $inputs 0] getNet]
      set sink [$output getNet]
      foreach iterm $loads {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $source
        }
      }
      puts "    removed [$inst getName] ($master)"
      set held [lsearch -all -inline -not -exact $held $inst]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $sink
      lappend rerouted $source
    } elseif {[string match INV* $master]} {
      lappend moving $inst
    }
  }

  # each inverter to the middle of its driver and its load
  foreach inst [lsort -unique $moving] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    set output [$inst getFirstOutput]
    set ends {}
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { lappend ends $iterm }
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend ends $iterm }
    }
    if {[llength $ends] != 2} { continue }
    lassign [[lindex $ends 0] getAvgXY] found x0 y0
    lassign [[lindex $ends 1] getAvgXY] found x1 y1
    set box [$inst getBBox]
    puts "    moved [$inst getName] from [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] to [expr {($x0 + $x1) / 2000.0}] [expr {($y0 + $y1) / 2000.0}]"
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {($x0 + $x1 - [$box getDX]) / 2}] [expr {($y0 + $y1 - [$box getDY]) / 2}]
    lappend rerouted [$input getNet] [$output getNet]
  }
  detailed_placement
  foreach inst $held {
    if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
  }

  foreach net [lsort -unique $rerouted] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $::report_dir/finish_drc.rpt
  extract_parasitics -ext_model_file $::extraction_rules -for_timing
  foreach endpoint $endpoints {
    puts [format "  %s slack now %.1f ps" $endpoint [get_property [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint]] 0] slack]]
  }
}

open_stage route

if {[info exists macro_clock_routed_slew]} {
  repeat_far_macro_clocks $macro_clock_routed_slew
}
straighten_setup_misses
filler_placement $fill_cells
global_connect
check_placement -verbose

source flow/lib/supply_pins.tcl
if {[dict exists $supply_crossings $level]} {
  cut_supply_pins $level
}

write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc

load_extraction $build_dir/final.spef
# the port budgets' reference register, chosen again on the extracted wires as sign-off chooses it
read_constraints
report_clock_skew > $report_dir/final_skew.rpt
report_clock_skew -hold >> $report_dir/final_skew.rpt
report_stage final
save_stage finish

# checks that the continuous integration holds the routed design to
set checks [open $report_dir/final.checks w]
set unrouted 0
set unpowered 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} {
    incr unrouted
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts $checks "unrouted_nets $unrouted"
puts $checks "unconnected_supply_pins $unpowered"
# 1 when no endpoint is unconstrained, no register unclocked and no loop uncut
puts $checks "check_setup_clean [check_setup -verbose]"
close $checks
