# cluster contents: a control cluster beside logic that a fix is likely to touch, a grid cluster elsewhere
set spare_gates_control {INVx1 INVx1 NAND2xp5 NAND2xp5 NOR2xp33 NOR2xp33 AOI21xp5 OAI21xp5 XOR2xp5 XNOR2xp5 BUFx4f}
set spare_gates_grid {INVx1 NAND2xp5 NOR2xp33 AOI21xp5 OAI21xp5 XOR2xp5 BUFx4f}
set spare_flops_control 2
set spare_flops_grid 1
set spare_flop SDFHx1
set spare_tie TIELOx1
set spare_vt L

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

# Fixed cells, macros with their halos and hard blockages, as boxes per row, so that spares
# are placed on free sites while the other cells are still only globally placed.
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { continue }
    set box [$inst getBBox]
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x1 [expr {$x1 - [$halo xMin]}]
      set y1 [expr {$y1 - [$halo yMin]}]
      set x2 [expr {$x2 + [$halo xMax]}]
      set y2 [expr {$y2 + [$halo yMax]}]
    }
    lappend boxes [list $x1 $y1 $x2 $y2]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set ::spare_rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside {}
    foreach obstacle $boxes {
      lassign $obstacle x1 y1 x2 y2
      if {$y1 < [$box yMax] && $y2 > [$box yMin] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend inside [list $x1 $x2]
      }
    }
    lappend ::spare_rows [list $row [$box xMin] [$box yMin] [$box xMax] $inside]
  }
}

# lower left of the free span of the given width nearest to x and y, and its row
proc spare_span {x y width reach} {
  set site [to_dbu $::site_width]
  set width [expr {int(ceil(double($width) / $site)) * $site}]
  set best {}
  set best_distance [to_dbu $reach]
  foreach entry $::spare_rows {
    lassign $entry row row_x row_y row_end taken
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} { continue }
    set start [expr {$row_x + max(0, ($x - $width / 2 - $row_x) / $site) * $site}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 13 -13 16 -16 20 -20 25 -25 32 -32 40 -40 50 -50} {
      set begin [expr {$start + $step * $width}]
      set end [expr {$begin + $width}]
      if {$begin < $row_x || $end > $row_end} { continue }
      set distance [expr {hypot($begin + $width / 2 - $x, $dy)}]
      if {$distance >= $best_distance} { continue }
      set free 1
      foreach span $taken {
        if {[lindex $span 0] < $end && [lindex $span 1] > $begin} {
          set free 0
          break
        }
      }
      if {$free} {
        set best [list $row $begin $row_y]
        set best_distance $distance
      }
    }
  }
  return $best
}

proc spare_take {row begin end} {
  set index 0
  foreach entry $::spare_rows {
    if {[lindex $entry 0] eq $row} {
      lset ::spare_rows $index 4 end [list $begin $end]
      return
    }
    incr index
  }
}

# one cluster in one row: gates with their inputs tied low, open outputs and dont_touch, and
# scan flops on the clock root with tied data, left free for the tree builder and for the chains,
# which connect their scan inputs
proc spare_cluster {name x y gates flops clock reach} {
  set block [ord::get_db_block]
  set masters [list [spare_master $::spare_tie]]
  foreach gate $gates {
    lappend masters [spare_master $gate]
  }
  for {set index 0} {$index < $flops} {incr index} {
    lappend masters [spare_master $::spare_flop]
  }
  set width 0
  foreach master $masters {
    incr width [$master getWidth]
  }
  set span [spare_span $x $y $width $reach]
  if {$span eq ""} {
    puts "spare cluster $name: no free span within $reach um"
    return 0
  }
  lassign $span row at row_y
  spare_take $row $at [expr {$at + $width}]

  set tie_net [odb::dbNet_create $block ${name}_tie]
  set enable [port_net scan_en]
  set counts {}
  foreach master $masters {
    set kind [string map {_ASAP7_75t_L {} _ASAP7_75t_R {}} [$master getName]]
    dict incr counts $kind
    set inst [odb::dbInst_create $block $master ${name}_[string tolower $kind][expr {[dict get $counts $kind] - 1}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $at $row_y
    $inst setPlacementStatus FIRM
    incr at [$master getWidth]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} { continue }
      set pin [$mterm getName]
      if {[$mterm getIoType] eq "OUTPUT"} {
        if {[$master getName] eq [[spare_master $::spare_tie] getName]} {
          $iterm connect $tie_net
        }
        continue
      }
      switch -- $pin {
        CLK { $iterm connect [port_net $clock] }
        SE { $iterm connect $enable }
        SI {}
        default { $iterm connect $tie_net }
      }
    }
    if {![string match SDF* [$master getName]]} {
      $inst setDoNotTouch 1
    }
    foreach region [$block getRegions] {
      set box [$inst getBBox]
      foreach boundary [$region getBoundaries] {
        if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
            && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
        }
      }
    }
  }
  $tie_net setDoNotTouch 1
  puts [format "spare cluster %s: %d cells at (%.2f, %.2f), %.2f um from its target" $name [llength $masters] \
    [to_microns [lindex $span 1]] [to_microns $row_y] [to_microns [expr {round(hypot([lindex $span 1] - $x, $row_y - $y))}]]]
  return 1
}

# clock of most of the registers that match, and their mean place
proc spare_anchor {patterns} {
  set xs 0
  set ys 0
  set count 0
  set clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched || ![is_register $inst]} { continue }
    lassign [$inst getLocation] x y
    incr xs $x
    incr ys $y
    incr count
    dict incr clocks [clock_root $inst]
  }
  if {$count == 0} {
    error "no registers match $patterns"
  }
  set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
  return [list [expr {$xs / $count}] [expr {$ys / $count}] $clock]
}

proc place_spares {} {
  spare_obstacles
  set placed 0
  foreach {name patterns count} $::spare_controls {
    lassign [spare_anchor $patterns] x y clock
    for {set index 0} {$index < $count} {incr index} {
      incr placed [spare_cluster spare_${name}$index $x $y $::spare_gates_control $::spare_flops_control $clock $::spare_control_reach]
    }
  }

  set core [[ord::get_db_block] getCoreArea]
  set pitch [to_dbu $::spare_grid_pitch]
  set columns [expr {max(1, int(round(double([$core dx]) / $pitch)))}]
  set rows [expr {max(1, int(round(double([$core dy]) / $pitch)))}]
  set step_x [expr {[$core dx] / $columns}]
  set step_y [expr {[$core dy] / $rows}]
  set grid 0
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set x [expr {[$core xMin] + $step_x * $column + $step_x / 2}]
      set y [expr {[$core yMin] + $step_y * $row + $step_y / 2}]
      incr grid [spare_cluster spare_grid${column}_$row $x $y $::spare_gates_grid $::spare_flops_grid clk $::spare_grid_reach]
    }
  }
  puts "spare clusters: $placed beside control logic, $grid on a grid of $columns by $rows"
}
