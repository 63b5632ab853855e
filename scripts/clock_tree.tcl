set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set corner $::env(CORNER)
set corner_tag [dict get {slow SS typical TT fast FF} $corner]

# ASAP7 rule of the sign-off command: registers within 5% of the period or 30 ps of the mean, and 60 ps of clock-pin slew at typical
set mean_share 0.05
set mean_limit_ps 30.0
set slew_limit_ps 60.0
set max_root_loads 4

proc check {} {
  global platform_dir level corner corner_tag mean_share mean_limit_ps slew_limit_ps max_root_loads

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
  }
  return $failed
}

if {[catch {check} failed]} {
  puts "FAIL clocks $level $corner: $failed"
  exit 1
}
puts [format "%s clocks %s %s" [expr {$failed ? "FAIL" : "PASS"}] $level $corner]
exit [expr {$failed ? 1 : 0}]
