# top straps over each partition
# Each partition's supply pins are the pieces of its own straps that the top's straps cross, so
# that the top's grid takes the partition's current where it really enters. Centres count from
# the partition's origin in its own frame, one pitch apart for each net. The top mirrors the east
# banks in x, so its M7 straps alternate VSS and VDD at half the pitch: a bank's VSS centre s then
# meets both orientations when 2s equals the east bank's origin plus its width less the west
# bank's origin, modulo the pitch (2 x 2.16 = 203.496 + 177.12 - 14.496 - 67 x 5.4). At a 10.8 um
# pitch one net's nearest crossing to u_pchash stood 5 um from it, and the bank read 2.02% of drop
# there (bank run 9), so the M7 straps stand at half the pitch, at about half the width (0.288 um).
set supply_crossings {
  ldq_pred {layer M6 axis y width 0.288 pitch 5.4 VSS 1.5 VDD 1.884}
  ldq_bank {layer M7 axis x width 0.288 pitch 5.4 VSS 2.16 VDD 4.86}
}

# pin shapes where the top's straps cross the partition's own, no strap cut or narrowed
proc cut_supply_pins {level} {
  set crossing [dict get $::supply_crossings $level]
  set block [ord::get_db_block]
  set width [dict get $crossing width]
  set pitch [dict get $crossing pitch]
  set vertical [expr {[dict get $crossing axis] eq "y"}]
  foreach name {VDD VSS} {
    set first [dict get $crossing $name]
    set bterm [$block findBTerm $name]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      error "$name has [llength $pins] pins, the grid gives one"
    }
    set straps {}
    foreach box [[lindex $pins 0] getBoxes] {
      lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy [lindex $pins 0]
    set pin [odb::dbBPin_create $bterm]
    set count 0
    foreach strap $straps {
      lassign $strap layer x1 y1 x2 y2
      set low [to_microns [expr {$vertical ? $y1 : $x1}]]
      set high [to_microns [expr {$vertical ? $y2 : $x2}]]
      set centre [expr {$first + $pitch * ceil(($low + $width / 2 - $first) / $pitch - 1e-6)}]
      set strap_count 0
      while {$centre + $width / 2 <= $high + 1e-6} {
        set a [to_dbu [expr {$centre - $width / 2}]]
        set b [to_dbu [expr {$centre + $width / 2}]]
        if {$vertical} {
          odb::dbBox_create $pin $layer $x1 $a $x2 $b
        } else {
          odb::dbBox_create $pin $layer $a $y1 $b $y2
        }
        incr strap_count
        set centre [expr {$centre + $pitch}]
      }
      if {$strap_count == 0} {
        error "$name strap at [to_microns $x1] [to_microns $y1] meets no strap of the top"
      }
      incr count $strap_count
    }
    $pin setPlacementStatus FIRM
    puts "$name: [llength $straps] straps, $count pin shapes"
  }
}

# every pin shape of a partition under a via of the top's grid, on its own net
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set bucket [to_dbu 10.0]
  set missing 0
  set total 0
  foreach name {VDD VSS} {
    set vias [dict create]
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} { continue }
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        set bottom [[$via getBottomLayer] getName]
        set key [list $bottom [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]]
        dict lappend vias $key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach inst [$block getInsts] {
      if {![dict exists $::supply_crossings [[$inst getMaster] getName]]} { continue }
      foreach shape [[$inst findITerm $name] getGeometries] {
        lassign $shape layer rect
        set x1 [$rect xMin]
        set y1 [$rect yMin]
        set x2 [$rect xMax]
        set y2 [$rect yMax]
        incr total
        set joined 0
        foreach i {-1 0 1} {
          foreach j {-1 0 1} {
            set key [list [$layer getName] [expr {$x1 / $bucket + $i}] [expr {$y1 / $bucket + $j}]]
            if {![dict exists $vias $key]} { continue }
            foreach via [dict get $vias $key] {
              lassign $via a b c d
              if {$a < $x2 && $c > $x1 && $b < $y2 && $d > $y1} { set joined 1 }
            }
          }
        }
        if {!$joined} {
          incr missing
          puts [format "no via on %s %s pin at %.3f %.3f" [$inst getName] $name [to_microns $x1] [to_microns $y1]]
        }
      }
    }
  }
  if {$missing} {
    error "$missing of $total partition supply pin shapes have no via of the top's grid"
  }
  puts "partition supply pin shapes with a via: $total"
}
