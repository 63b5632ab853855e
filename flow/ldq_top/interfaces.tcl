# worst late path of each interface, with its start and end
set interfaces {
  "loads to S2"          {-to {u_dist*.ld_*}}
  "loads to banks"       {-to {u_bank*/ld*}}
  "stores to S2"         {-to {u_dist*.st_*}}
  "stores to banks"      {-to {u_bank*/st*}}
  "snoop to S2"          {-to {u_dist*.sn_*}}
  "snoop to banks"       {-to {u_bank*/sn_*}}
  "retire and squash"    {-to {u_dist*.lq_head* u_dist*.sq_* u_bank*/lq_head* u_bank*/sq_* u_pred/rob_head* u_pred/sq_*}}
  "allocation"           {-through {u_bank*/al_*}}
  "dispatch in"          {-from {dsp_valid* dsp_load* dsp_store* dsp_pc* dsp_rob* dsp_lqid*}}
  "dispatch to u_pred"   {-to {u_pred/dsp_*}}
  "wait tags"            {-through {u_pred/dsp_wait_* u_pred/dsp_ready}}
  "wait tags out"        {-to {dsp_wait_* dsp_ready}}
  "picker"               {-through {u_bank*/vio_*}}
  "flush out"            {-to {fl_*}}
  "training hand-off"    {-to {u_pred/tr_*}}
  "predictor settings"   {-through {u_pred/cfg_* u_pred/ev_* u_pred/st_clearing}}
  "load-result P1"       {-from {lrb_in_*}}
  "load-result P2"       {-to {lrb_out_*}}
  "apb in"               {-from {apb_*}}
  "apb out"              {-to {apb_*}}
  "pclk to clk"          {-from {u_apb_regs.*} -to {u_apb_core.*}}
  "clk to pclk"          {-from {u_apb_core.* core_rst_n*} -to {u_apb_regs.*}}
}
set clk_chains [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11} { string cat scan_in \[ $chain \] }]
lappend interfaces "scan in, clk chains" [list -from $clk_chains]
lappend interfaces "scan out, clk chains" [list -to [string map {scan_in scan_out} $clk_chains]]
lappend interfaces "scan in, pclk chain" {-from {scan_in[12]}}
lappend interfaces "scan out, pclk chain" {-to {scan_out[12]}}

# pins, ports and cells by pattern, whichever the name fits
proc path_objects {patterns} {
  set objects {}
  foreach pattern $patterns {
    if {[string first / $pattern] >= 0} {
      lappend objects {*}[get_pins -quiet $pattern]
    } else {
      set ports [get_ports -quiet $pattern]
      if {[llength $ports] > 0} {
        lappend objects {*}$ports
      } else {
        lappend objects {*}[get_cells -quiet $pattern]
      }
    }
  }
  return $objects
}

set file [open $report_dir/interfaces_$stage.rpt w]
puts $file [format "%-22s %9s  %-48s %s" interface slack_ps startpoint endpoint]
foreach {name filters} $interfaces {
  set options {}
  set missing 0
  foreach {option patterns} $filters {
    set objects [path_objects $patterns]
    if {[llength $objects] == 0} { set missing 1 }
    lappend options $option $objects
  }
  if {$missing} {
    puts $file [format "%-22s %9s" $name "no such pins"]
    continue
  }
  set ends [find_timing_paths -path_delay max {*}$options -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts $file [format "%-22s %9s" $name "unconstrained"]
    continue
  }
  set worst [lindex $ends 0]
  set slack [get_property $worst slack]
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $file [format "%-22s %9.1f  %-48s %s" $name $slack $start $end]
}

# the worst path that neither starts at a scan input nor ends at a scan output or scan-in pin
set ends [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack]
set functional {}
foreach end $ends {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  if {[string match scan_in* $start] || [string match scan_out* $finish] || [string match */SI $finish] || [string match */scan_in* $finish]} {
    continue
  }
  set functional $end
  break
}
if {$functional eq ""} {
  error "no path outside the scan ports among the worst [llength $ends]"
}
puts $file [format "%-22s %9.1f  %-48s %s" "all but scan ports" [get_property $functional slack] \
  [get_full_name [get_property $functional startpoint]] [get_full_name [get_property $functional endpoint]]]
close $file
