# dispatch ports with the height of their predictor pin, lowest first
proc dispatch_order {predictor} {
  set heights [dict create]
  foreach iterm [$predictor getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match dsp_* $name]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {$found} { dict set heights $name [to_microns $y] }
  }
  set order {}
  foreach name [port_names {dsp_*}] {
    if {![dict exists $heights $name]} {
      error "port $name has no pin on [$predictor getName]"
    }
    lappend order [list $name [dict get $heights $name]]
  }
  return [lsort -real -index 1 $order]
}

# The ports run west to east in the order of their predictor pins from the bottom up, so the
# ports farthest east turn highest, and no wire is longer than the predictor's width plus the
# drop to the lowest turn.
proc dispatch_pin_row {begin end order} {
  set block [ord::get_db_block]
  set layer [[$block getTech] findLayer M7]
  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [to_microns [$box xMin]] [to_microns [$box xMax]]]
        }
      }
    }
  }
  set spacing [expr {2 * [to_microns [$layer getPitch]]}]
  set free {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set x [to_microns $track]
    if {$x < $begin || $x > $end} { continue }
    set clear 1
    foreach strap $straps {
      if {$x > [lindex $strap 0] - $spacing && $x < [lindex $strap 1] + $spacing} { set clear 0 }
    }
    if {$clear && ([llength $free] == 0 || $x - [lindex $free end] >= $spacing - 0.001)} {
      lappend free $x
    }
  }
  set count [llength $order]
  if {$count > [llength $free]} {
    error "$count dispatch ports need more than the [llength $free] tracks of M7"
  }
  set y [to_microns [[$block getDieArea] yMax]]
  set step [expr {double([llength $free]) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $free [expr {int($index * $step)}]]
    place_pin -pin_name [lindex $order $index 0] -layer M7 -location [list $x $y] -force_to_die_boundary
  }
  puts "dispatch pin row: $count ports over [llength $free] tracks"
}

# rows between two x, with the cells that already stand in them
proc free_sites {low high} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [expr {max($low, [to_microns [$box xMin]])}]
    set x2 [expr {min($high, [to_microns [$box xMax]])}]
    if {$x2 <= $x1} { continue }
    set origin [to_microns [$box xMin]]
    set site [to_microns [$row getSpacing]]
    dict set rows [to_microns [$box yMin]] [list $x1 $x2 $origin $site [$row getOrient] {}]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$inst getBBox]
    set y [to_microns [$box yMin]]
    if {![dict exists $rows $y]} { continue }
    set x1 [to_microns [$box xMin]]
    set x2 [to_microns [$box xMax]]
    if {$x2 <= $low || $x1 >= $high} { continue }
    set entry [dict get $rows $y]
    lset entry 5 [concat [lindex $entry 5] [list [list $x1 $x2]]]
    dict set rows $y $entry
  }
  return $rows
}

# east-most gap for a cell in the row nearest a height, marked as used
proc take_site {rows_name width y} {
  upvar $rows_name rows
  set by_distance {}
  foreach row_y [dict keys $rows] {
    lappend by_distance [list $row_y [expr {abs($row_y - $y)}]]
  }
  foreach candidate [lsort -real -index 1 $by_distance] {
    set row_y [lindex $candidate 0]
    lassign [dict get $rows $row_y] x1 x2 origin site orient used
    set right $x2
    foreach span [lsort -real -decreasing -index 1 $used] {
      lassign $span used_left used_right
      set left [expr {$origin + floor(($right - $width - $origin) / $site + 1e-6) * $site}]
      if {$used_right <= $left + 0.001} { break }
      set right [expr {min($right, $used_left)}]
    }
    set left [expr {$origin + floor(($right - $width - $origin) / $site + 1e-6) * $site}]
    if {$left >= $x1 - 0.001} {
      lappend used [list $left [expr {$left + $width}]]
      dict set rows $row_y [list $x1 $x2 $origin $site $orient $used]
      return [list $left $row_y $orient]
    }
  }
  error "no free site of [format %.3f $width] um near y [format %.3f $y]"
}

# A buffer for each dispatch port at the height where its wire turns into the channel, the turns
# spread over the channel in the order of the predictor pins. The buffers and the port wires are
# kept from the repair, which would otherwise buffer the ports at the die edge again.
proc dispatch_buffers {order low high bottom top} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set rows [free_sites $low $high]
  set count [llength $order]
  set step [expr {($top - $bottom) / $count}]
  set index 0
  set port_nets {}
  foreach entry $order {
    set name [lindex $entry 0]
    set turn [expr {$bottom + ($index + 0.5) * $step}]
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [$db findMaster [expr {$input ? $::dispatch_buffer : $::wait_buffer}]]
    set buffer [odb::dbInst_create $block $master dispatch_port_$index]
    # nets never take an instance's name: sign-off's extraction left 1,018 such nets without parasitics
    set inner [odb::dbNet_create $block dispatch_wire_$index]
    foreach iterm [$port_net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$buffer findITerm A] connect $port_net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $port_net
    }
    lassign [take_site rows [to_microns [$master getWidth]] $turn] x y orient
    $buffer setOrient $orient
    $buffer setLocation [to_dbu $x] [to_dbu $y]
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    lappend port_nets [$port_net getName]
    incr index
  }
  # The port wires cross the predictor with no room for a repeater, so they are kept on M6 and M7,
  # whose resistance is less than half that of M4 and M5. On the mean wire they miss the slew limit.
  lappend ::net_layer_ranges M6-M7 $port_nets
  puts "dispatch buffers: $count between y [format %.1f $bottom] and [format %.1f $top]"
}

# logic that feeds the given registers, back to the nearest registers, ports or partitions
proc fan_in_logic {registers depth} {
  set found [dict create]
  set front $registers
  for {set level 0} {$level < $depth && [llength $front] > 0} {incr level} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
        if {[[$iterm getMTerm] getName] in {CLK SI SE}} { continue }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set source [$driver getInst]
          if {[[$source getMaster] isBlock] || [is_register $source] || [dict exists $found [$source getName]]} { continue }
          dict set found [$source getName] $source
          lappend next $source
        }
      }
    }
    set front $next
  }
  return [dict values $found]
}
