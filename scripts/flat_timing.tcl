set platform_dir $::env(FLOW_HOME)/platforms/asap7
set mode $::env(LDQ_MODE)
set report_dir build/flat/$mode
if {[info exists ::env(FLAT_REPORTS)]} {
  set report_dir $::env(FLAT_REPORTS)
}
file mkdir $report_dir
file delete $report_dir/reference.txt $report_dir/summary.txt $report_dir/verdict.txt

# layouts of every level, from build/LEVEL unless FLAT_BUILD or FLAT_BUILD_LEVEL points elsewhere
set build_root build
if {[info exists ::env(FLAT_BUILD)]} {
  set build_root $::env(FLAT_BUILD)
}
foreach level {ldq_bank ldq_pred ldq_top} {
  set layout($level) $build_root/$level
  if {[info exists ::env(FLAT_BUILD_$level)]} {
    set layout($level) $::env(FLAT_BUILD_$level)
  }
  foreach file {final.v final.spef} {
    if {![file readable $layout($level)/$file]} {
      error "no $layout($level)/$file"
    }
  }
}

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
read_verilog $layout(ldq_bank)/final.v
read_verilog $layout(ldq_pred)/final.v
read_verilog $layout(ldq_top)/final.v
# each partition copy keeps its hierarchy, which read_spef -path needs for nets that leave by a port
link_design -hier ldq_top

# parasitics, each partition copy by its own path, before the constraints take their reference register
set partitions {u_bank0 ldq_bank u_bank1 ldq_bank u_bank2 ldq_bank u_bank3 ldq_bank u_pred ldq_pred}
foreach corner {slow fast} {
  read_spef -corner $corner $layout(ldq_top)/final.spef
  foreach {instance level} $partitions {
    read_spef -corner $corner -path $instance $layout($level)/final.spef
  }
}

# constraints, read in order
set sdc_files constraints/ldq_top.sdc
if {[info exists ::env(FLAT_SDC)]} {
  set sdc_files $::env(FLAT_SDC)
}

# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# layout and sign-off, where the partitions are hard blocks. In the flat netlist all_registers also
# returns the partitions' registers, so they are hidden from the clock arrival helper that the
# constraints source while the constraints are read.
proc in_partition {object} {
  set name [get_full_name $object]
  foreach {instance level} $::partitions {
    if {[string match $instance/* $name]} { return 1 }
  }
  return 0
}
rename all_registers all_registers_flat
proc all_registers {args} {
  lmap object [all_registers_flat {*}$args] { if {[in_partition $object]} continue; set object }
}

set ::clock_tree_built 1
foreach file $sdc_files {
  read_sdc $file
}
set_propagated_clock [all_clocks]

# the reference as the constraints took it, with the mean it stands for
set reference [open $report_dir/reference.txt w]
puts $reference "port budgets count from the mean clock arrival at the registers of the top level, outside [dict keys $partitions]"
foreach clock {clk pclk} {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] < 0} {
    error "no reference register for $clock: the port budgets would count from the ideal clock edge"
  }
  set pin [lindex $words end]
  if {[in_partition $pin]} {
    error "the reference register of $clock, [get_full_name $pin], lies in a partition"
  }
  set count [llength [all_registers -rise_clock $clock -edge_triggered -clock_pins]]
  foreach corner {slow fast} {
    set mean [mean_clock_arrival $clock $corner]
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {![regexp "\\($clock \\^\\) r (\[0-9.\]+):(\[0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at [get_full_name $pin] at $corner"
    }
    puts $reference [format "%s %s %s registers %d mean_ps %.1f reference %s early_ps %.1f late_ps %.1f" \
      $mode $corner $clock $count $mean [get_full_name $pin] $early $late]
  }
}
close $reference

rename all_registers {}
rename all_registers_flat all_registers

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
set figures {}
set summary [open $report_dir/summary.txt w]
foreach corner {slow fast} {
  set setup [worst_slack $corner max {}]
  set hold [worst_slack $corner min {}]
  lappend figures $setup $hold
  puts $summary [format "%s %s setup_ps %.1f hold_ps %.1f" $mode $corner $setup $hold]
  report_checks -corner $corner -path_delay max -group_path_count 10 > $report_dir/${corner}_setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 > $report_dir/${corner}_hold.rpt
  foreach {instance level} $partitions {
    set pins [get_pins $instance/*]
    foreach {kind check} {max setup min hold} {
      set slack [worst_slack $corner $kind $pins]
      lappend figures $slack
      puts $summary [format "%s %s %s boundary_%s_ps %.1f" $mode $corner $instance $check $slack]
    }
    report_checks -corner $corner -path_delay max -through $pins -group_path_count 3 > $report_dir/${corner}_${instance}_setup.rpt
    report_checks -corner $corner -path_delay min -through $pins -group_path_count 3 > $report_dir/${corner}_${instance}_hold.rpt
  }
}
close $summary
puts [exec cat $report_dir/reference.txt $report_dir/summary.txt]

# a negative slack anywhere is a miss
set misses [llength [lmap slack $figures { if {$slack >= 0} continue; set slack }]]
set label $mode
if {[info exists ::env(FLAT_LABEL)]} {
  set label $::env(FLAT_LABEL)
}
set verdict [expr {$misses == 0 ? "PASS" : "FAIL"}]
set file [open $report_dir/verdict.txt w]
puts $file "$verdict flat timing $label: $misses negative of [llength $figures] figures"
close $file
if {$misses > 0} {
  error "flat timing $label: $misses negative figures"
}
