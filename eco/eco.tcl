set ::clock_tree_built 1
set timing_corners {slow fast}
source flow/lib/common.tcl
source eco/settings.tcl
source eco/procs.tcl

# the top reads the partitions' revised views
if {[llength $block_masters] > 0} {
  set block_lefs {}
  set block_slow_libs {}
  set block_fast_libs {}
  foreach partition $block_masters {
    lappend block_lefs $eco_dir/$partition/$partition.lef
    lappend block_slow_libs $eco_dir/$partition/${partition}_slow.lib
    lappend block_fast_libs $eco_dir/$partition/${partition}_fast.lib
  }
}
read_views
read_db build/$level/finish.odb
read_constraints
set_layers

# start
set block [ord::get_db_block]

set base_instances [dict create]
foreach inst [$block getInsts] {
  if {[eco_counted $inst]} {
    dict set base_instances [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
}
set base_clock_tree [clock_tree_state $block]
remove_fillers

# The fences placed the base design. The revision's new cells may stand beside them, since a
# full fence left the top's hold buffers 177 sites short.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
load_extraction $build_dir/start.spef
report_stage start

# The repair legalizes its new cells among the base cells, which are held FIRM meanwhile, so
# that the clock tree and every unchanged cell keep their sites.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

# repair on the routed design
source $::env(ECO_REPAIR_TCL)

foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# fill and results
filler_placement $fill_cells
global_connect
check_placement -verbose
write_def $build_dir/final.def
write_verilog $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
write_sdc $build_dir/final.sdc
load_extraction $build_dir/final.spef
report_stage final
save_stage finish

# the final layout's slews by the open extraction
open_extraction final_check
set open_violations [dict size [slew_violations $report_dir/final_check_slew.rpt]]
set open_pins [regexp -all {\(VIOLATED\)} [exec cat $report_dir/final_check_slew.rpt]]

# instances added, removed, resized or moved against the routed base
set added 0
set resized 0
set moved 0
set seen [dict create]
foreach inst [$block getInsts] {
  if {![eco_counted $inst]} { continue }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_instances $name]} {
    incr added
    continue
  }
  lassign [dict get $base_instances $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [dict keys $base_instances] {
  if {![dict exists $seen $name]} { incr removed }
}
set touched [expr {$added + $resized + $moved + $removed}]
set share [expr {100.0 * $touched / [dict size $base_instances]}]
set verdict [expr {$share <= $eco_touch_limit_pct ? "PASS" : "FAIL"}]

# clock-tree cells changed against the routed base
set clock_changes {}
set final_clock_tree [clock_tree_state $block]
dict for {name state} $base_clock_tree {
  if {![dict exists $final_clock_tree $name]} {
    lappend clock_changes "$name removed"
  } elseif {[dict get $final_clock_tree $name] ne $state} {
    lappend clock_changes "$name was {$state}, is {[dict get $final_clock_tree $name]}"
  }
}
foreach name [dict keys $final_clock_tree] {
  if {![dict exists $base_clock_tree $name]} { lappend clock_changes "$name added" }
}
set clock_verdict [expr {[llength $clock_changes] == 0 ? "PASS" : "FAIL"}]

set file [open $report_dir/eco_changes.rpt w]
puts $file [format "%s %s instances touched %.2f%% (%d of %d; added %d, removed %d, resized %d, moved %d), limit %.1f%%" \
  $verdict $level $share $touched [dict size $base_instances] $added $removed $resized $moved $eco_touch_limit_pct]
puts $file [format "%s %s clock tree: %d of %d cells changed" \
  $clock_verdict $level [llength $clock_changes] [dict size $base_clock_tree]]
foreach change $clock_changes {
  puts $file "  $change"
}
puts $file [format "%s %s open extraction: %d pins on %d nets over their slew limit" \
  [expr {$open_pins == 0 ? "PASS" : "FAIL"}] $level $open_pins $open_violations]
close $file
puts [exec cat $report_dir/eco_changes.rpt]

# checks that the continuous integration holds the routed design to
set checks [open $report_dir/final.checks w]
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL" && ![$net isSpecial]} { incr unrouted }
}
puts $checks "unrouted_nets $unrouted"
puts $checks "check_setup_clean [check_setup -verbose]"
close $checks
if {$verdict eq "FAIL"} {
  error "the revision touches [format %.2f $share]% of the instances"
}
if {$clock_verdict eq "FAIL"} {
  error "the revision changes [llength $clock_changes] clock-tree cells"
}
