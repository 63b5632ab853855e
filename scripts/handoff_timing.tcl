set mode $::env(LDQ_MODE)
set handoff_sdc $::env(HANDOFF_SDC)
set reference_file $::env(HANDOFF_REFERENCE)

# the revision's partition views, in place of those that the top's settings name
if {[info exists ::env(BLOCK_LEFS)]} {
  set block_lefs $::env(BLOCK_LEFS)
  set block_slow_libs $::env(BLOCK_SLOW_LIBS)
  set block_fast_libs $::env(BLOCK_FAST_LIBS)
}

# worst slack at each corner, total and transition slack, and the setup and hold slack at every
# port and every register input, in ps
proc timing_figures {file} {
  set out [open $file w]
  foreach corner $::timing_corners {
    foreach {side check} {max setup min hold} {
      set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
      if {[llength $paths] == 0} {
        error "no $check path at $corner"
      }
      set worst 1e30
      foreach path $paths {
        set worst [expr {min($worst, [$path slack] * 1e12)}]
      }
      puts $out [format "%s_wns %s %.4f" $check $corner $worst]
    }
  }
  puts $out [format "setup_tns all %.4f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $out [format "hold_tns all %.4f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  puts $out [format "transition_slack all %.4f" [sta::max_slew_check_slack]]
  foreach pin [concat [all_inputs] [all_outputs] [all_registers -data_pins]] {
    set name [string map {\\ {}} [get_full_name $pin]]
    puts $out "slack_max $name [get_property $pin slack_max]"
    puts $out "slack_min $name [get_property $pin slack_min]"
  }
  close $out
}
