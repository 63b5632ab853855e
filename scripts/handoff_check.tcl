set timing_corners {slow fast}
source flow/lib/common.tcl
source scripts/handoff_timing.tcl
set readback_file $::env(HANDOFF_WORK)/readback_$mode.txt
set verdict_file $::env(HANDOFF_WORK)/verdict_$mode.txt
set tolerance_ps 0.1
file mkdir $::env(HANDOFF_WORK)

proc verdict {passed text} {
  set line "[expr {$passed ? "PASS" : "FAIL"}] hand-off constraints $::level $::mode: $text"
  set file [open $::verdict_file w]
  puts $file $line
  close $file
  puts $line
  if {!$passed} {
    error $line
  }
}

# plain SDC, with known commands and object queries, and no variables, scripts or control flow
set commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_input_delay set_output_delay
  set_load set_driving_cell set_input_transition set_case_analysis set_timing_derate
  set_max_transition set_max_capacitance set_max_fanout set_false_path set_max_delay
  set_min_delay set_multicycle_path set_disable_timing set_units
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers current_design list
}
set source [open $handoff_sdc]
set text [string map [list \\\n { }] [read $source]]
close $source
set refused {}
set number 0
foreach line [split $text \n] {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line] || $line eq "set sdc_version 2.1"} { continue }
  set bare [regsub -all {\{[^\{\}]*\}} $line {}]
  set plain [expr {[lindex [split $line] 0] in $commands && [string first "\$" $bare] < 0}]
  foreach {match query} [regexp -all -inline {\[([^\s\]]*)} $bare] {
    if {$query ni $queries} { set plain 0 }
  }
  if {!$plain} {
    lappend refused "command $number: [string range $line 0 79]"
  }
}
if {[llength $refused] > 0} {
  verdict 0 "[llength $refused] commands are not plain SDC, first [lindex $refused 0]"
}

# the netlist, its parasitics and the written constraints
read_views
read_verilog $::env(NETLIST)
link_design $level
foreach corner $timing_corners {
  read_spef -corner $corner $::env(SPEF_FILE)
}
# a warning, such as an object that the netlist lacks, fails the check
set messages {}
catch { with_output_to_variable messages { read_sdc $handoff_sdc } } result
set messages [string trim "$messages\n$result"]
if {$messages ne ""} {
  puts $messages
  verdict 0 "read_sdc printed [llength [split $messages \n]] lines, first: [lindex [split $messages \n] 0]"
}
timing_figures $readback_file

# every figure within the tolerance of the original's
proc read_figures {file} {
  set figures {}
  set source [open $file]
  foreach line [split [string trim [read $source]] \n] {
    lassign [split $line " "] kind name value
    dict set figures "$kind $name" $value
  }
  close $source
  return $figures
}
set reference [read_figures $reference_file]
set readback [read_figures $readback_file]
set differ {}
set worst 0.0
dict for {key value} $reference {
  if {![dict exists $readback $key]} {
    lappend differ "$key missing"
    continue
  }
  set other [dict get $readback $key]
  if {$value eq $other} {
    continue
  }
  if {[string is double -strict $value] && [string is double -strict $other] && abs($value - $other) <= $tolerance_ps} {
    set worst [expr {max($worst, abs($value - $other))}]
  } else {
    lappend differ "$key $other against $value"
  }
}
foreach key [dict keys $readback] {
  if {![dict exists $reference $key]} {
    lappend differ "$key not in the original"
  }
}
if {[llength $differ] > 0} {
  verdict 0 "[llength $differ] of [dict size $reference] figures differ by more than $tolerance_ps ps, first [lindex $differ 0]"
}
verdict 1 [format "%d figures within %.4f ps of the original at SS and FF" [dict size $reference] $worst]
