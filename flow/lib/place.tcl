source flow/lib/common.tcl
open_stage scan_stitch

set keepouts [keepouts_on]
global_placement -timing_driven -density [place_density] -keep_resize_below_overflow $place_repair_overflow
# every port gets its own buffer, and its net is kept from the repairs, which would otherwise
# hang logic on the port again beside the buffer
buffer_ports
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}
# A port buffer stands in the fence of the registers that it serves, since cells outside a
# fence cannot stand in it, but only a fence beside its pin. A scan_in buffer that joined the
# fence of its chain's first flop 250 um away left that length of port wire unbuffered.
proc pin_to_region {bterm region} {
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set distance 1e30
  foreach box [$region getBoundaries] {
    set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
    set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
    set distance [expr {min($distance, hypot($dx, $dy))}]
  }
  return [to_microns [expr {round($distance)}]]
}
set port_fence_reach 20.0
set fenced_buffers 0
set distant_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if {![is_buffer_cell $buffer] || [$buffer getGroup] ne "NULL"} { continue }
  set groups {}
  foreach iterm [$buffer getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" || [$iterm getNet] eq $net} { continue }
    foreach other [[$iterm getNet] getITerms] {
      set group [[$other getInst] getGroup]
      if {[$other getInst] ne $buffer && $group ne "NULL" && $group ni $groups} { lappend groups $group }
    }
  }
  if {[llength $groups] != 1} { continue }
  set group [lindex $groups 0]
  if {[pin_to_region $bterm [$group getRegion]] > $port_fence_reach} {
    incr distant_buffers
    continue
  }
  $group addInst $buffer
  incr fenced_buffers
}
puts "port buffers in fences: $fenced_buffers, left free as their fence is far from the pin: $distant_buffers"
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
keepouts_off $keepouts
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place -def
file copy -force $build_dir/place.def $build_dir/placed.def
