source flow/lib/common.tcl

set step route
if {[info exists ::env(FIX_STEP)]} {
  set step $::env(FIX_STEP)
}
if {$step ni {route check}} {
  error "FIX_STEP must be route or check, not $step"
}

# listed nets
set fix_names {}
set list_file [open $::env(FIX_NETS)]
foreach line [split [read $list_file] \n] {
  set name [string trim $line]
  if {$name ne ""} {
    lappend fix_names $name
  }
}
close $list_file
if {[llength $fix_names] == 0} {
  error "no net is listed in $::env(FIX_NETS)"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

set fix_nets {}
foreach name $fix_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "listed net $name is not in $::env(DEF_FILE)"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    error "listed net $name is a supply or special net"
  }
  lappend fix_nets $net
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

proc add_boxes {boxes layer_boxes {dx 0} {dy 0}} {
  upvar $boxes found
  foreach box $layer_boxes {
    lappend found [list [[$box getTechLayer] getName] \
      [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  }
}

# Each piece of metal is a node: a wire segment, a via with its cut and both enclosures, or a
# pin with all of its shapes. Nodes that overlap or abut on one layer are joined, and the net is
# whole when every pin and every piece of wire ends in one group.
proc net_faults {net} {
  set nodes {}
  set pins {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set boxes {}
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        add_boxes boxes [[shape_via $shape] getBoxes] $x $y
      } else {
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      lappend nodes $boxes
    }
  }
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [llength $nodes]
    lappend nodes $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      add_boxes boxes [$bpin getBoxes]
    }
    lappend pins [llength $nodes]
    lappend nodes $boxes
  }

  set count [llength $nodes]
  for {set i 0} {$i < $count} {incr i} {
    set group($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      set joined 0
      foreach a [lindex $nodes $i] {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b [lindex $nodes $j] {
          lassign $b other bx1 by1 bx2 by2
          if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set joined 1
            break
          }
        }
        if {$joined} break
      }
      if {$joined} {
        set from $group($j)
        set to $group($i)
        if {$from != $to} {
          for {set k 0} {$k < $count} {incr k} {
            if {$group($k) == $from} {
              set group($k) $to
            }
          }
        }
      }
    }
  }
  set groups {}
  for {set i 0} {$i < $count} {incr i} {
    if {$group($i) ni $groups} {
      lappend groups $group($i)
    }
  }
  return [expr {[llength $groups] - 1}]
}

proc check_fix_nets {nets} {
  set failed 0
  foreach net $nets {
    if {[$net getWire] eq "NULL"} {
      puts "unrouted net [$net getName]"
      incr failed
      continue
    }
    set faults [net_faults $net]
    if {$faults > 0} {
      puts "net [$net getName] is in [expr {$faults + 1}] pieces"
      incr failed
    }
  }
  return $failed
}

proc count_markers {file} {
  if {![file exists $file]} {
    error "no violation report $file"
  }
  set report [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
  return $count
}

# check of a spliced layout
if {$step eq "check"} {
  set faults [check_fix_nets $fix_nets]
  set drc_file $report_dir/check_[file rootname [file tail $::env(DEF_FILE)]]_drc.rpt
  file delete $drc_file
  drt::check_drc -output_file $drc_file
  set markers [count_markers $drc_file]
  puts "check $::env(DEF_FILE): [llength $fix_nets] listed nets, $faults open or unrouted, $markers violations"
  if {$faults > 0 || $markers > 0} {
    error "$faults listed nets open or unrouted, $markers violations in $drc_file"
  }
  exit
}

# hold every other net
# The router moves ordinary wires of its neighbours, even FIXED ones, so every other net becomes
# a special net with the very same shapes as special wires, which it leaves in place.
set held {}
set held_shapes 0
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $net in $fix_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getTermCount] > 1} {
      lappend unwired [$net getName]
    }
    $net setSpecial
    lappend held $net
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire [shape_via $shape] $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "held [llength $held] nets with $held_shapes shapes as special wiring"
if {[llength $unwired] > 0} {
  puts "held without wiring: [llength $unwired] nets of two pins or more, such as [lrange $unwired 0 4]"
}

foreach net $fix_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# route the listed nets
set cells [llength [$block getInsts]]
set_routing_layers -signal $min_signal_layer-$max_layer
# The held wiring counts against each gcell's capacity, so a crowded gcell is allowed here and the
# detailed router's count decides.
global_route -guide_file $build_dir/fix.guide -congestion_report_file $report_dir/fix_congestion.rpt \
  -critical_nets_percentage 0 -allow_congestion
set drc_file $report_dir/fix_drc.rpt
file delete $drc_file
detailed_route -output_drc $drc_file -bottom_routing_layer $min_signal_layer -top_routing_layer $max_layer -verbose 1

set markers [count_markers $drc_file]
set faults [check_fix_nets $fix_nets]
set added [expr {[llength [$block getInsts]] - $cells}]
puts "routed [llength $fix_nets] nets, drc $markers, open or unrouted $faults, cells added $added"

# write the listed nets alone
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
write_def $::env(FIX_DEF_OUT)

if {$markers > 0 || $faults > 0 || $added != 0} {
  error "the fix's route left $markers violations, $faults nets open or unrouted and $added new cells"
}
