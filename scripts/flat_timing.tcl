set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(LDQ_MODE)
set report_dir build/flat/$mode
if {[info exists ::env(FLAT_REPORTS)]} {
  set report_dir $::env(FLAT_REPORTS)
}
file mkdir $report_dir

# views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_256x32.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
define_corners slow fast
foreach corner {slow fast} {
  set tag [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*] {
        read_liberty -corner $corner $lib
      }
    }
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty -corner $corner $platform_dir/lib/NLDM/fakeregfile_64x64.lib
}

# netlists of every level, linked as one design
read_verilog build/ldq_bank/final.v
read_verilog build/ldq_pred/final.v
read_verilog build/ldq_top/final.v
# each partition copy keeps its hierarchy, which read_spef -path needs for nets that leave by a port
link_design -hier ldq_top

set ::clock_tree_built 1
set sdc_file constraints/ldq_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_file $::env(FLAT_SDC)
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics, each partition copy by its own path
set partitions {u_bank0 ldq_bank u_bank1 ldq_bank u_bank2 ldq_bank u_bank3 ldq_bank u_pred ldq_pred}
foreach corner {slow fast} {
  read_spef -corner $corner build/ldq_top/final.spef
  foreach {instance level} $partitions {
    read_spef -corner $corner -path $instance build/$level/final.spef
  }
}

proc worst_slack {corner kind pins} {
  set through {}
  if {[llength $pins] > 0} {
    set through [list -through $pins]
  }
  # one path comes back for each path group, so the worst is the least of them
  set paths [find_timing_paths -corner $corner -path_delay $kind {*}$through -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no $kind path at $corner $through"
  }
  set worst 1e30
  foreach path $paths {
    set worst [expr {min($worst, [$path slack] * 1e12)}]
  }
  return $worst
}

# worst paths overall and across each partition boundary
set summary [open $report_dir/summary.txt w]
foreach corner {slow fast} {
  set setup [worst_slack $corner max {}]
  set hold [worst_slack $corner min {}]
  puts $summary [format "%s %s setup_ps %.1f hold_ps %.1f" $mode $corner $setup $hold]
  report_checks -corner $corner -path_delay max -group_path_count 10 > $report_dir/${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 > $report_dir/${corner}_hold.rpt
  foreach {instance level} $partitions {
    set pins [get_pins $instance/*]
    foreach {kind check} {max setup min hold} {
      set slack [worst_slack $corner $kind $pins]
      puts $summary [format "%s %s %s boundary_%s_ps %.1f" $mode $corner $instance $check $slack]
    }
    report_checks -corner $corner -path_delay max -through $pins -group_path_count 3 > $report_dir/${corner}_${instance}_setup.rpt
    report_checks -corner $corner -path_delay min -through $pins -group_path_count 3 > $report_dir/${corner}_${instance}_hold.rpt
  }
}
close $summary
puts [exec cat $report_dir/summary.txt]

# a negative slack anywhere is a miss
set misses 0
foreach line [split [string trim [exec cat $report_dir/summary.txt]] \n] {
  foreach {name value} [lrange $line 2 end] {
    if {[string match *_ps $name] && $value < 0} { incr misses }
  }
}
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
set file [open $report_dir/verdict.txt w]
puts $file "$verdict flat timing $mode: $misses negative figures"
close $file
if {$misses > 0} {
  error "flat timing $mode: $misses negative figures"
}
