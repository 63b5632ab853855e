# Each dispatch port stands on the north edge straight above its predictor pin, on the next free
# M5 track to the east where a strap is in the way, so that the port wire drops through the
# dispatch strip to its register and on to the pin.
proc dispatch_ports_over {predictor layer} {
  set pins {}
  foreach iterm [$predictor getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match dsp_* $name]} { continue }
    lassign [$iterm getAvgXY] found x y
    if {!$found} { error "[$predictor getName] pin $name has no shape" }
    lappend pins [list $name [to_microns $x]]
  }
  if {[llength $pins] != [llength [port_names {dsp_*}]]} {
    error "[llength $pins] dispatch pins on [$predictor getName], [llength [port_names {dsp_*}]] dispatch ports"
  }
  set pins [lsort -real -index 1 $pins]
  set box [$predictor getBBox]
  set free [free_tracks [to_microns [$box xMin]] [to_microns [$box xMax]] $layer 1]
  set pitch [to_microns [[[[ord::get_db_block] getTech] findLayer $layer] getPitch]]
  set y [to_microns [[[ord::get_db_block] getDieArea] yMax]]
  set count [llength $pins]
  set track 0
  set shift 0.0
  set index 0
  foreach pin $pins {
    lassign $pin name x
    while {$track < [llength $free] && [lindex $free $track] < $x - $pitch / 2} { incr track }
    set track [expr {min($track, [llength $free] - ($count - $index))}]
    if {$track < 0} { error "$count dispatch ports need more than the [llength $free] tracks of $layer" }
    set port_x [lindex $free $track]
    set shift [expr {max($shift, abs($port_x - $x))}]
    place_pin -pin_name $name -layer $layer -location [list $port_x $y] -force_to_die_boundary
    incr track
    incr index
  }
  puts [format "dispatch ports: %d over their predictor pins, at most %.3f um aside" $count $shift]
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
