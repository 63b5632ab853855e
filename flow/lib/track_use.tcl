# nets whose horizontal route guides cross a vertical cut, by layer, against the tracks there
proc track_use {guide_file cuts} {
  set pitches {M2 0.036 M4 0.048 M6 0.064}
  set dbu 1000.0

  set crossings [dict create]
  set file [open $guide_file]
  set net ""
  while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ne "(" && $line ne ")"} {
      set net $line
      continue
    }
    if {[llength $fields] != 5} { continue }
    lassign $fields x1 y1 x2 y2 layer
    if {![dict exists $pitches $layer]} { continue }
    foreach {name x low high} $cuts {
      set cut [expr {$x * $dbu}]
      if {$x1 < $cut && $x2 > $cut && $y2 > $low * $dbu && $y1 < $high * $dbu} {
        dict set crossings $name $layer $net 1
      }
    }
  }
  close $file

  set lines [list [format "%-24s %6s %6s %6s %6s" cut layer nets tracks use]]
  foreach {name x low high} $cuts {
    set total_nets 0
    set total_tracks 0
    foreach {layer pitch} $pitches {
      set nets [expr {[dict exists $crossings $name $layer] ? [dict size [dict get $crossings $name $layer]] : 0}]
      set tracks [expr {int(($high - $low) / $pitch)}]
      if {$layer ne "M2"} {
        incr total_nets $nets
        incr total_tracks $tracks
      }
      lappend lines [format "%-24s %6s %6d %6d %5.0f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
    }
    lappend lines [format "%-24s %6s %6d %6d %5.0f%%" $name M4+M6 $total_nets $total_tracks [expr {100.0 * $total_nets / $total_tracks}]]
  }
  return [join $lines \n]
}
