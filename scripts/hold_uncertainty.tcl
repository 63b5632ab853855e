set platform_dir $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set mode $::env(LDQ_MODE)
set def_file $::env(DEF_FILE)
set block_lefs [split [string trim $::env(BLOCK_LEFS)]]
set sdc_files [split [string trim $::env(SDC_FILES)]]
set written $::env(WRITTEN_SDC)
set hold_floor_ps 10.0

proc check {} {
  global platform_dir level mode def_file block_lefs sdc_files written hold_floor_ps

  foreach path [concat [list $def_file] $block_lefs $sdc_files] {
    if {![file exists $path]} {
      error "missing $path"
    }
  }
  if {[llength $sdc_files] == 0} {
    error "no constraints given"
  }

  # views and the routed design
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram7_256x32.lef
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  foreach lef $block_lefs {
    read_lef $lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram7_256x32.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_def $def_file

  # constraints in sign-off's order, then as the timer holds them
  foreach sdc $sdc_files {
    read_sdc $sdc
  }
  file mkdir [file dirname $written]
  write_sdc -digits 4 $written

  set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
  if {[llength $clocks] == 0} {
    error "no clocks after reading [join $sdc_files {, }]"
  }

  # hold uncertainty of each clock
  # A clock is written by name or in get_clocks, and a line without -setup or -hold stands for both.
  # Any other form (between two clocks, on pins) is not read here, so it fails the check.
  set pattern {^set_clock_uncertainty( -setup| -hold)? (\S+) (?:\[get_clocks \{([^\}]+)\}\]|([^\s\[\{]+))$}
  set source [open $written]
  set text [read $source]
  close $source
  set hold [dict create]
  foreach line [split $text \n] {
    if {![string match "set_clock_uncertainty *" $line]} { continue }
    if {![regexp $pattern $line -> kind figure braced bare] || ![string is double -strict $figure]} {
      error "unparsed line in $written: $line"
    }
    if {$kind ne " -setup"} {
      dict set hold $braced$bare $figure
    }
  }

  # figures are in the timer's time unit, which the first Liberty sets
  set unit_ps [expr {[sta::unit_scale time] / 1e-12}]
  set failed 0
  foreach name $clocks {
    if {![dict exists $hold $name]} {
      puts [format "FAIL %s %s %s: no hold uncertainty, at least %.0f ps needed" $level $mode $name $hold_floor_ps]
      incr failed
      continue
    }
    set figure [expr {round([dict get $hold $name] * $unit_ps * 1000) / 1000.0}]
    set verdict [expr {$figure >= $hold_floor_ps ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failed }
    puts [format "%s %s %s %s: hold uncertainty %.1f ps, at least %.0f ps" $verdict $level $mode $name $figure $hold_floor_ps]
  }
  return $failed
}

if {[catch {check} failed]} {
  puts "FAIL hold uncertainty $level $mode: $failed"
  exit 1
}
puts [format "%s hold uncertainty %s %s" [expr {$failed ? "FAIL" : "PASS"}] $level $mode]
exit [expr {$failed ? 1 : 0}]
