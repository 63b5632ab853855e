# slew behind an unbuffered wire at SS, and the reach of each master within a slew limit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report $::env(WIRE_SLEW_REPORT)
set work [file dirname $report]
file mkdir $work

proc setting {name default} {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
    return [string trim $::env($name)]
  }
  return $default
}

set mode [setting WIRE_SLEW_MODE length]
set drivers [setting WIRE_SLEW_DRIVER BUFx4_ASAP7_75t_R]
set load_master [setting WIRE_SLEW_LOAD BUFx6f_ASAP7_75t_R]
set load_pin [setting WIRE_SLEW_LOAD_PIN A]
set input_slew [setting WIRE_SLEW_INPUT 20]
set review_masters {}
if {$mode eq "length"} {
  set layers [setting WIRE_SLEW_LAYERS {M4 M6 M7}]
  if {[llength $drivers] != 1} {
    error "length mode takes one driver, got: $drivers"
  }
} elseif {$mode eq "reach"} {
  set layers [setting WIRE_SLEW_LAYERS {M2 M3 M4 M5 M6 M7}]
  set slew_limit [setting WIRE_SLEW_LIMIT 70]
  set longest [setting WIRE_SLEW_LONGEST 400]
  set review_masters [setting WIRE_SLEW_REVIEW {}]
} else {
  error "WIRE_SLEW_MODE must be length or reach, not $mode"
}
set masters $drivers
foreach master $review_masters {
  if {$master ni $masters} {
    lappend masters $master
  }
}

# libraries
set families {SIMPLE INVBUF AO OA SEQ}
set flavours [dict create R RVT L LVT SL SLVT]
set suffixes {}
foreach master [concat $masters $load_master] {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    error "$master is not an ASAP7 7.5-track cell of the R, L or SL flavour"
  }
  if {$suffix ni $suffixes} {
    lappend suffixes $suffix
  }
}
foreach suffix $suffixes {
  foreach family $families {
    set files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_${family}_[dict get $flavours $suffix]_SS_nldm_*.lib*]
    if {[llength $files] != 1} {
      error "expected one SS library of $family [dict get $flavours $suffix], found [llength $files]"
    }
    read_liberty [lindex $files 0]
  }
}

# resistance in ohm and capacitance in fF per um, from the platform's layer estimates
set estimates [open $platform_dir/setRC.tcl]
set text [read $estimates]
close $estimates
set layer_rc [dict create]
foreach {- layer kohms farads} [regexp -all -line -inline {^set_layer_rc -layer (M\d+) -resistance (\S+) -capacitance (\S+)} $text] {
  dict set layer_rc $layer [list [expr {$kohms * 1000.0}] $farads]
}
foreach layer [concat $layers M4] {
  if {![dict exists $layer_rc $layer]} {
    error "no estimate for $layer in $platform_dir/setRC.tcl"
  }
}

# arcs of a master: the clock pins of a register, otherwise every input, each to the one output
proc master_pins {master} {
  set cell [get_lib_cells -quiet */$master]
  if {[llength $cell] != 1} {
    error "$master is not in the libraries read"
  }
  set inputs {}
  set clocks {}
  set outputs {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_full_name $pin]
    switch [get_property $pin direction] {
      input {
        lappend inputs $name
        if {[get_property $pin is_clock]} {
          lappend clocks $name
        }
      }
      output {
        lappend outputs $name
      }
    }
  }
  if {[llength $outputs] != 1} {
    error "$master has [llength $outputs] outputs, expected one"
  }
  set sequential [get_property $cell is_sequential]
  set active [expr {$sequential ? $clocks : $inputs}]
  if {[llength $active] == 0} {
    error "$master has no arc to drive"
  }
  return [list $inputs $active [lindex $outputs 0] $sequential]
}

proc connections {inputs active port output net} {
  set pins {}
  foreach pin $inputs {
    lappend pins ".$pin\([expr {$pin eq $active ? $port : "tie"}])"
  }
  lappend pins ".$output\($net)"
  return [join $pins ", "]
}

# one driver and one load a net, a driver for each arc of each master
lassign [master_pins $load_master] load_inputs - load_output -
if {$load_pin ni $load_inputs} {
  error "$load_master has no input $load_pin"
}
set arcs {}
set lumped {}
set disabled {}
set ports [list "input a" "input clk" "input tie"]
set lines {}
set index 0
foreach master $masters {
  lassign [master_pins $master] inputs active_pins output sequential
  set port [expr {$sequential ? "clk" : "a"}]
  foreach active $active_pins {
    lappend lines "  wire w$index;"
    lappend lines "  $master d$index\([connections $inputs $active $port $output w$index]);"
    lappend lines "  $load_master l$index\([connections $load_inputs $load_pin w$index $load_output {}]);"
    set instances d$index
    lappend arcs [dict create master $master input $active net w$index driver d$index:$output load l$index:$load_pin]

    # the review case also drives a lumped load from an output port of its own
    if {$master in $review_masters} {
      foreach farads [list 2.9 [expr {60 * [lindex [dict get $layer_rc M4] 1]}]] {
        lappend lines "  $master r$index\([connections $inputs $active $port $output z$index]);"
        lappend ports "output z$index"
        lappend lumped [dict create master $master input $active pin r$index:$output port z$index farads $farads]
        lappend instances r$index
        incr index
      }
    }

    if {!$sequential} {
      foreach instance $instances {
        foreach pin $inputs {
          if {$pin ne $active} {
            lappend disabled $instance/$pin
          }
        }
      }
    }
    incr index
  }
}
foreach pin $load_inputs {
  if {$pin ne $load_pin} {
    lappend disabled l*/$pin
  }
}

set netlist [open $work/wire.v w]
puts $netlist "module wire_test([join $ports {, }]);"
puts $netlist [join $lines \n]
puts $netlist endmodule
close $netlist
read_verilog $work/wire.v
link_design wire_test

# the clock is propagated, so that a register's clock pin takes the port's transition and not an ideal edge
create_clock -name clk -period 900.9 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_delay 0 -clock clk [get_ports {a tie}]
set_input_transition $input_slew [get_ports {a clk tie}]
foreach case $lumped {
  set_load [dict get $case farads] [get_ports [dict get $case port]]
}

# only the arc under test drives each output
foreach pin $disabled {
  set_disable_timing [get_pins $pin]
}

proc read_wires {lengths} {
  global work layer_rc arcs
  set nets [open $work/wire_nets.txt w]
  foreach arc $arcs length $lengths {
    lassign $length layer um
    puts $nets [concat [dict get $arc net] [dict get $arc driver] [dict get $arc load] $um [dict get $layer_rc $layer]]
  }
  close $nets
  exec python3 scripts/wire_ladder.py $work/wire_nets.txt $work/wire.spef
  read_spef $work/wire.spef
}

proc worst_slew {pin} {
  set path [get_pins [string map {: /} $pin]]
  set values {}
  foreach transition {rise fall} {
    set value [get_property $path slew_max_$transition]
    if {![string is double -strict $value] || $value <= 0} {
      error "no $transition slew at $pin: '$value'"
    }
    lappend values $value
  }
  return [tcl::mathfunc::max {*}$values]
}

# both ends within the limit
proc passes {arc} {
  global slew_limit
  return [expr {[worst_slew [dict get $arc driver]] <= $slew_limit && [worst_slew [dict get $arc load]] <= $slew_limit}]
}

proc lef_sizes {file} {
  set handle [open $file]
  set sizes [dict create]
  set macro ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(MACRO|SITE)\s+(\S+)} $line -> kind name]} {
      set macro [expr {$kind eq "SITE" ? "site:$name" : $name}]
    } elseif {$macro ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
      dict set sizes $macro [list $width $height]
      set macro ""
    }
  }
  close $handle
  if {![dict exists $sizes site:asap7sc7p5t]} {
    error "no site asap7sc7p5t in $file"
  }
  return $sizes
}

set file [open $report.part w]

if {$mode eq "length"} {
  set arc [lindex $arcs 0]
  set far_rows {}
  set driver_rows {}
  foreach length {40 60 80 100 120 150} {
    set far_row [format "%-6d" $length]
    set driver_row $far_row
    foreach layer $layers {
      read_wires [list [list $layer $length]]
      append far_row [format " %5.1f ps" [worst_slew [dict get $arc load]]]
      append driver_row [format " %5.1f ps" [worst_slew [dict get $arc driver]]]
    }
    lappend far_rows $far_row
    lappend driver_rows $driver_row
  }
  puts $file [format "%-6s %s" length [join $layers "       "]]
  puts $file [join $far_rows \n]
  puts $file ""
  puts $file "at the output of [dict get $arc master]"
  puts $file [format "%-6s %s" length [join $layers "       "]]
  puts $file [join $driver_rows \n]
} else {
  # bisect all arcs at once, each between a passing length and a failing one
  set reach [dict create]
  foreach layer $layers {
    set low [lrepeat [llength $arcs] 0]
    set high [lrepeat [llength $arcs] [expr {$longest + 2}]]
    while 1 {
      set trial {}
      set open 0
      foreach lo $low hi $high {
        if {$hi - $lo > 1} {
          lappend trial [expr {($lo + $hi) / 2}]
          incr open
        } else {
          lappend trial [expr {max($lo, 1)}]
        }
      }
      if {$open == 0} {
        break
      }
      read_wires [lmap um $trial {list $layer $um}]
      set next_low {}
      set next_high {}
      foreach arc $arcs um $trial lo $low hi $high {
        if {$hi - $lo <= 1} {
          lappend next_low $lo
          lappend next_high $hi
        } elseif {[passes $arc]} {
          lappend next_low $um
          lappend next_high $hi
        } else {
          lappend next_low $lo
          lappend next_high $um
        }
      }
      set low $next_low
      set high $next_high
    }

    # slews at the reach, or at 1 um where even that fails
    read_wires [lmap lo $low {list $layer [expr {max($lo, 1)}]}]
    foreach arc $arcs lo $low {
      dict set reach [dict get $arc master] $layer [dict get $arc input] \
        [list $lo [worst_slew [dict get $arc driver]] [worst_slew [dict get $arc load]]]
    }
  }

  set lefs [dict create]
  foreach suffix $suffixes {
    dict set lefs $suffix [lef_sizes $platform_dir/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef]
  }

  puts $file "longest unbuffered wire in um with the driver's output and the far end at or under $slew_limit ps at SS (0.63 V, 100 C)"
  puts $file "driver input $input_slew ps, load $load_master pin $load_pin, worse of rise and fall, worst input of each master"
  puts $file ""
  set header [format "%-22s %-8s %8s %5s" master input "area um2" sites]
  foreach layer $layers {
    append header [format " %5s" $layer]
  }
  puts $file $header
  set slew_rows {}
  foreach master $drivers {
    regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix
    set sizes [dict get $lefs $suffix]
    if {![dict exists $sizes $master]} {
      error "$master is not in the $suffix LEF"
    }
    lassign [dict get $sizes $master] width height
    set sites [expr {$width / [lindex [dict get $sizes site:asap7sc7p5t] 0]}]
    if {abs($sites - round($sites)) > 1e-6} {
      error "$master is $width um wide, not a whole number of sites"
    }
    set row ""
    set slew_row [format "%-22s" $master]
    set worst_inputs {}

    # the worst input has the shortest reach, and of equal reaches the slower far end
    foreach layer $layers {
      set worst ""
      dict for {input result} [dict get $reach $master $layer] {
        lassign $result um - far_slew
        if {$worst eq "" || $um < [lindex $worst 1] || ($um == [lindex $worst 1] && $far_slew > [lindex $worst 3])} {
          set worst [concat $input $result]
        }
      }
      lassign $worst input um driver_slew far_slew
      if {$input ni $worst_inputs} {
        lappend worst_inputs $input
      }
      append row [format " %5s" [expr {$um > $longest ? ">$longest" : $um}]]
      append slew_row [format " %5.1f/%5.1f" $driver_slew $far_slew]
    }
    set inputs [join [lsort $worst_inputs] /]
    puts $file "[format "%-22s %-8s %8.4f %5d" $master $inputs [expr {$width * $height}] [expr {round($sites)}]]$row"
    lappend slew_rows $slew_row
  }

  puts $file ""
  puts $file "slew in ps at the reach, driver's output/far end (at 1 um where the reach is 0)"
  set header [format "%-22s" master]
  foreach layer $layers {
    append header [format " %11s" $layer]
  }
  puts $file $header
  puts $file [join $slew_rows \n]

  # review case on 60 um of M4, lumped and as a wire
  if {[llength $review_masters] > 0} {
    puts $file ""
    puts $file "review case, worse of rise and fall"
    read_wires [lmap arc $arcs {list M4 60}]
    foreach case $lumped {
      puts $file [format "%-22s input %-2s into %4.1f fF lumped: %5.1f ps" [dict get $case master] [dict get $case input] \
        [dict get $case farads] [worst_slew [dict get $case pin]]]
    }
    foreach arc $arcs {
      if {[dict get $arc master] in $review_masters} {
        puts $file [format "%-22s input %-2s on 60 um of M4: %5.1f ps at the output, %5.1f ps at the far end" \
          [dict get $arc master] [dict get $arc input] [worst_slew [dict get $arc driver]] [worst_slew [dict get $arc load]]]
      }
    }
  }
}
close $file
file rename -force $report.part $report
