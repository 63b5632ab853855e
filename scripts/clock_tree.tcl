set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# ASAP7 rule of the sign-off command: registers within 5% of the period or 30 ps of the mean, and 60 ps of clock-pin slew at typical
set mean_share 0.05
set mean_limit_ps 30.0
set slew_limit_ps 60.0
set max_root_loads 4
# The revision freezes the tree and holds every data net to 70 ps at SS, and sign-off's timer holds
# the clock network's pins to it too; the base tree leaves 10% of that for the revision's rerouting.
set clock_net_limit_ps 63.0
set clock_net_listed 5

# every pin on a clock network, from the clock's source ports through buffers, inverters and
# clock gates to the sinks, with its transition at this corner
proc clock_network_pins {clock} {
  set block [ord::get_db_block]
  set pins {}
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      lappend pins $name
      # buffers, inverters and clock gates pass the clock on; registers and macros end it
      set cell [$master getName]
      if {[string match {BUF*} $cell] || [string match {INV*} $cell] || [string match {ICG*} $cell] || [string match {HB*} $cell]} {
        if {[string match {ICG*} $cell] && [[$iterm getMTerm] getName] ne "CLK"} { continue }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      }
    }
  }
  return $pins
}

proc check {} {
  global platform_dir level corner corner_tag mean_share mean_limit_ps slew_limit_ps max_root_loads
  global clock_net_limit_ps clock_net_listed

  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
    read_lef $lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner_tag}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
    read_liberty $lib
  }

  read_def $::env(DEF_FILE)
  read_sdc $::env(SDC_FILE)
  source $platform_dir/setRC.tcl
  if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
  } else {
    puts "note: no parasitics given, wires estimated from placement"
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  set failed 0
  set block [ord::get_db_block]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set limit [expr {min($mean_share * $period, $mean_limit_ps)}]

    # a clock port that still drives its registers itself has no tree
    set loads 0
    foreach source [get_property $clock sources] {
      set net [[$block findBTerm [get_name $source]] getNet]
      set loads [expr {max($loads, [llength [$net getITerms]])}]
    }
    if {$loads > $max_root_loads} {
      puts [format "FAIL %s %s %s: no clock tree, the port drives %d pins" $level $corner $name $loads]
      incr failed
      continue
    }

    # a partition's clock pin is balanced against its own insertion delay, and its registers are
    # held to the rule at its own level
    set pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] ni {ldq_bank ldq_pred}} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      puts [format "FAIL %s %s %s: no register clock pins" $level $corner $name]
      incr failed
      continue
    }
    set sum 0.0
    set low 1e30
    set high -1e30
    set slew 0.0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set sum [expr {$sum + $arrival}]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    }
    set mean [expr {$sum / [llength $pins]}]
    set spread [expr {max($high - $mean, $mean - $low)}]
    set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s %s %s %s: insertion delay %.1f ps mean (%.1f to %.1f) over %d clock pins, skew %.1f ps,\
      widest %.1f ps from the mean, limit %.1f ps" $verdict $level $corner $name $mean $low $high [llength $pins] \
      [expr {$high - $low}] $spread $limit]
    if {$corner eq "typical"} {
      set verdict [expr {$slew <= $slew_limit_ps ? "PASS" : "FAIL"}]
      if {$verdict eq "FAIL"} { incr failed }
      puts [format "%s %s %s %s: clock-pin slew %.1f ps, limit %.0f ps" $verdict $level $corner $name $slew $slew_limit_ps]
    }
    if {$corner eq "slow"} {
      set slews {}
      foreach pin [clock_network_pins $clock] {
        set sta_pin [get_pins $pin]
        lappend slews [list $pin [expr {max([get_property $sta_pin slew_max_rise], [get_property $sta_pin slew_max_fall])}]]
      }
      if {[llength $slews] == 0} {
        puts [format "FAIL %s %s %s: no clock network pins traced" $level $corner $name]
        incr failed
        continue
      }
      set slews [lsort -real -decreasing -index 1 $slews]
      set over 0
      foreach item $slews {
        if {[lindex $item 1] > $clock_net_limit_ps} { incr over }
      }
      set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
      if {$over} { incr failed }
      puts [format "%s %s %s %s: clock-network transition %.1f ps at worst over %d pins, %d over the limit of %.0f ps" \
        $verdict $level $corner $name [lindex $slews 0 1] [llength $slews] $over $clock_net_limit_ps]
      foreach item [lrange $slews 0 [expr {$clock_net_listed - 1}]] {
        puts [format "note: %s %s %s clock network %s %.1f ps" $level $corner $name [lindex $item 0] [lindex $item 1]]
      }
    }
  }
  return $failed
}

if {[catch {check} failed]} {
  puts "FAIL clocks $level $corner: $failed"
  exit 1
}
puts [format "%s clocks %s %s" [expr {$failed ? "FAIL" : "PASS"}] $level $corner]
exit [expr {$failed ? 1 : 0}]
