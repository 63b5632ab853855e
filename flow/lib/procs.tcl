proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach lef [concat $::macro_lefs $::block_lefs] { read_lef $lef }
  foreach lib [concat $::slow_libs $::macro_libs $::block_slow_libs] { read_liberty $lib }
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc set_layers {} {
  set_routing_layers -signal $::min_signal_layer-$::max_layer -clock $::min_clock_layer-$::max_layer
}

proc open_stage {stage} {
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
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} { continue }
    incr cells
    set cell_area [expr {$cell_area + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  }
  set line [format "%s %s wns_ps %.1f tns_ps %.1f hold_ps %.1f cells %d cell_area_um2 %.1f" \
    $::level $stage $wns $tns $hold $cells $cell_area]
  puts $line
  set summary [open $::report_dir/$stage.summary w]
  puts $summary $line
  close $summary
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

# cells that must stay inside a box, while others may share it
proc fence {name box insts} {
  if {[llength $insts] == 0} {
    error "fence $name has no cells"
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "fence $name: [llength $insts] cells"
}
