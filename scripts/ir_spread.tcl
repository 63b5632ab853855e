# static drop of the top's grid with each partition's current on its own supply pins
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set report $::env(IR_REPORT)
set limit_pct 1.5
set supply 0.7
set scale 1.0
if {[info exists ::env(IR_SCALE)]} {
  set scale $::env(IR_SCALE)
}
file delete $report

read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet and cut resistances from the platform's per-micron figures at each layer's minimum width
set rc [open $platform_dir/setRC.tcl]
set layers 0
foreach line [split [read $rc] \n] {
  if {[regexp {set_layer_rc -layer (M[0-9]) -resistance ([0-9.eE+-]+)} $line -> name ohms]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$ohms * 1000.0 * [ord::dbu_to_microns [$layer getWidth]]}]
    incr layers
  } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $line -> name ohms]} {
    [$tech findLayer $name] setResistance [expr {$ohms * 1000.0}]
    incr layers
  }
}
close $rc
if {$layers < 14} {
  error "only $layers layer resistances in the platform's figures"
}
foreach name {M8 M9 V7 V8} {
  set layer [$tech findLayer $name]
  if {[$layer getResistance] == 0} { $layer setResistance [[$tech findLayer M7] getResistance] }
}

# each cell's power from the sign-off run, each partition's from its own run
set powers [dict create]
set file [open $::env(IR_POWER)]
gets $file header
while {[gets $file line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage total
  dict set powers $name $total
}
close $file
if {[dict size $powers] == 0} {
  error "no instance power in $::env(IR_POWER)"
}
# the partitions' runs of the same revision: ldq_bank and ldq_pred, or ldq_bank_eco and ldq_pred_eco
set suffix ""
if {[info exists ::env(IR_PARTITION_SUFFIX)]} {
  set suffix $::env(IR_PARTITION_SUFFIX)
}
set partition_mw [dict create]
set file [open runs/signoff.csv]
foreach line [split [read $file] \n] {
  lassign [split $line ,] level figure value
  foreach master {ldq_bank ldq_pred} {
    if {$figure eq "power_mw" && $level eq "$master$suffix"} { dict set partition_mw $master $value }
  }
}
close $file
foreach master {ldq_bank ldq_pred} {
  if {![dict exists $partition_mw $master]} { error "no power_mw of $master$suffix in runs/signoff.csv" }
}

set total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $partition_mw $master]} {
    set watts [expr {[dict get $partition_mw $master] / 1000.0}]
  } elseif {[dict exists $powers $name]} {
    set watts [dict get $powers $name]
  } else {
    continue
  }
  set watts [expr {$watts * $scale}]
  set total [expr {$total + $watts}]
  if {$watts > 0} { set_pdnsim_inst_power -inst [$inst getName] -power $watts }
}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set out [open $report w]
set worst_pct 0.0
foreach net {VDD VSS} {
  set csv [file rootname $report]_$net.csv
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $csv
  set data [open $csv]
  gets $data header
  set drop 0.0
  set where ""
  while {[gets $data line] >= 0} {
    set fields [split $line ,]
    set volts [lindex $fields end]
    set this [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$this > $drop} {
      set drop $this
      set where [lrange $fields 0 0]
    }
  }
  close $data
  set pct [expr {100.0 * $drop / $supply}]
  set worst_pct [expr {max($worst_pct, $pct)}]
  puts $out [format "%s drop %.2f%% (%.1f mV) at %s, %.1f mW in all" $net $pct [expr {1000 * $drop}] $where [expr {1000 * $total}]]
}
puts $out [format "%s IR drop with spread partition currents: %.2f%%, limit %.1f%%" \
  [expr {$worst_pct <= $limit_pct ? "PASS" : "FAIL"}] $worst_pct $limit_pct]
close $out
