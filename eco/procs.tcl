# instance pin from a name as the timer prints it
proc find_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} { return NULL }
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} { return NULL }
  return [$inst findITerm $pin_name]
}

# data nets with a pin over its slew limit on the parasitics that the timer holds, each with
# the lowest limit among its pins; with a margin in percent, also those with a pin within that
# share under its limit, among the pins nearest their limits
proc slew_violations {report {margin 0}} {
  if {$margin > 0} {
    report_check_types -max_slew -max_count $::eco_near_pins > $report
  } else {
    report_check_types -max_slew -violators > $report
  }
  set nets [dict create]
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\((VIOLATED|MET)\)} $line -> pin limit slew]} { continue }
    if {$slew <= $limit * (1.0 - $margin / 100.0)} { continue }
    # a top-level port is printed by its own name
    set iterm [find_iterm $pin]
    if {$iterm ne "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [[ord::get_db_block] findBTerm $pin]
      if {$bterm eq "NULL"} { continue }
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} { continue }
    set name [$net getName]
    if {![dict exists $nets $name] || $limit < [dict get $nets $name]} {
      dict set nets $name $limit
    }
  }
  close $file
  return $nets
}

# The open extractor with the kit's rules and via resistances, which sign-off uses, reads some
# long nets up to 14% slower than the router's own extraction. Its parasitics replace the
# timer's until the next extraction.
proc open_extraction {name} {
  set def $::build_dir/$name.def
  set spef $::build_dir/$name.spef
  write_def $def
  set ::env(CHECK_DEF) $def
  set ::env(CHECK_SPEF) $spef
  set ::env(CHECK_LEFS) [concat $::tech_lef $::cell_lefs $::macro_lefs $::block_lefs]
  set ::env(CHECK_LIB) [lindex $::slow_libs 0]
  set ::env(CHECK_RC) $::platform_dir/setRC.tcl
  set ::env(CHECK_RULES) $::extraction_rules
  exec openroad -no_init -exit eco/open_extraction.tcl >& $::build_dir/logs/$name.log
  foreach corner $::timing_corners {
    read_spef -corner $corner $spef
  }
  file delete $def
}

# point, in microns, at a share of the routed length from a net's driver to its farthest load
proc route_point {net share} {
  set points [dict create]
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set previous {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} { break }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
      dict set points $point 1
      if {$previous ne "" && $previous ne $point} {
        lappend segments [list $previous $point]
      }
      set previous $point
    }
  }
  odb::delete_dbWireDecoder $decoder

  # segments are cut where another one starts or ends on them, so that branches join
  set graph [dict create]
  foreach segment $segments {
    lassign $segment a b
    set cuts [list $a $b]
    foreach point [dict keys $points] {
      lassign $point x y
      if {[lindex $a 0] == [lindex $b 0] && $x == [lindex $a 0] && $y > min([lindex $a 1], [lindex $b 1]) && $y < max([lindex $a 1], [lindex $b 1])} {
        lappend cuts $point
      } elseif {[lindex $a 1] == [lindex $b 1] && $y == [lindex $a 1] && $x > min([lindex $a 0], [lindex $b 0]) && $x < max([lindex $a 0], [lindex $b 0])} {
        lappend cuts $point
      }
    }
    set cuts [lsort -unique $cuts]
    set cuts [lsort -integer -index [expr {[lindex $a 0] == [lindex $b 0] ? 1 : 0}] $cuts]
    for {set index 1} {$index < [llength $cuts]} {incr index} {
      set from [lindex $cuts $index-1]
      set to [lindex $cuts $index]
      set length [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
      dict lappend graph $from [list $to $length]
      dict lappend graph $to [list $from $length]
    }
  }
  if {[dict size $graph] == 0} { return {} }

  # shortest ways along the wire from the node nearest the driver
  set driver [$net getFirstOutput]
  set start [nearest_point [dict keys $graph] $driver]
  set distance [dict create $start 0]
  set parent [dict create]
  set open [list $start]
  while {[llength $open] > 0} {
    set open [lsort -command [list compare_distance $distance] $open]
    set node [lindex $open 0]
    set open [lrange $open 1 end]
    foreach edge [dict get $graph $node] {
      lassign $edge next length
      set reach [expr {[dict get $distance $node] + $length}]
      if {![dict exists $distance $next] || $reach < [dict get $distance $next]} {
        dict set distance $next $reach
        dict set parent $next $node
        lappend open $next
      }
    }
  }

  set far $start
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} { continue }
    set node [nearest_point [dict keys $graph] $iterm]
    if {[dict exists $distance $node] && [dict get $distance $node] > [dict get $distance $far]} {
      set far $node
    }
  }

  # walk back from the far end to the point at the share
  set goal [expr {$share * [dict get $distance $far]}]
  set node $far
  while {[dict exists $parent $node] && [dict get $distance [dict get $parent $node]] > $goal} {
    set node [dict get $parent $node]
  }
  if {![dict exists $parent $node]} { return [list [to_microns [lindex $node 0]] [to_microns [lindex $node 1]]] }
  set back [dict get $parent $node]
  set part [expr {($goal - [dict get $distance $back]) / double(max(1, [dict get $distance $node] - [dict get $distance $back]))}]
  set x [expr {[lindex $back 0] + $part * ([lindex $node 0] - [lindex $back 0])}]
  set y [expr {[lindex $back 1] + $part * ([lindex $node 1] - [lindex $back 1])}]
  return [list [to_microns $x] [to_microns $y]]
}

proc nearest_point {points iterm} {
  lassign [$iterm getAvgXY] found x y
  set best {}
  set best_distance 1e30
  foreach point $points {
    set gap [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$gap < $best_distance} {
      set best $point
      set best_distance $gap
    }
  }
  return $best
}

proc compare_distance {distance a b} {
  return [expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}]
}

proc slew_pin_count {report} {
  report_check_types -max_slew -violators > $report
  return [regexp -all {\(VIOLATED\)} [exec cat $report]]
}
