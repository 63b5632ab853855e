set eco_dir build/eco
set eco_touch_limit_pct 4.0

# sign-off read the bank's hold 6.5 ps worse than the flow's extraction, so the repair keeps
# the base flow's margin on top of the revised uncertainty
set eco_hold_margin 8
# The top's hold buffers stand at 5.98% of its cell area in the base (top run 53), near the 7%
# limit, so its revision keeps a smaller margin over the revised uncertainty.
if {$level eq "ldq_top"} {
  set eco_hold_margin 3
}
# The base top's hold repair mends only the ends that miss, so many of them meet the revision's
# margin narrowly, and the repair padded all 1,168 of them as well (1,082 hold buffers, 4.94% of
# the instances touched, top run 46). The top's revision mends only the ends that miss.
set eco_hold_missed_only [expr {$level eq "ldq_top"}]

# Nets that the repair's rounds leave over their slew limit are mended one by one, by a shorter
# route, a stronger driver or one buffer along the wire. Sign-off read long nets up to 14%
# slower than the router's extraction, so a mended net must come out 15% under its limit, or 2%
# under it by the open extraction, which is sign-off's own.
set eco_reroute_stretch 1.3
set eco_strong_size 6
set eco_strong_drivers {BUF BUFx6f_ASAP7_75t_SL INV INVx6_ASAP7_75t_SL}
set eco_split_buffers {BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set eco_mend_margin 15
set eco_port_rule_layers M4:M7
set eco_open_margin 2
# The open extraction read a pin of the top's revision at 70.0 ps and sign-off at 70.06 ps over
# the 70 ps limit (top run 49), so nets within the open margin under their limit are mended too,
# looked for among the pins nearest their limits.
set eco_near_pins 200
set eco_split_shares {0.5 0.35 0.65 0.8}
# A full adder's sum output could not drive the BUFx12f that the repair had put on its net (155 ps
# at SS, predictor run 22), and every buffer along the wire was as heavy: a buffer with a small
# input (0.54 fF at SS) goes beside the driver, so that the weak output sees it and a short wire.
# A BUFx2 there read 87 ps behind it, driving the BUFx12f, and a BUFx4f in the BUFx12f's place
# 106 ps on the wire that the BUFx12f drives.
set eco_driver_buffers {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
# The repair pads many hold ends to the margin exactly, so a faster flavor on a gate ahead of one
# was taken back for a few hundredths of a ps (predictor run 22); a try may leave the worst hold
# this much under the margin.
set eco_hold_give 0.1
set eco_mend_passes 3

# taps, fill and decaps are not counted as instances of the design
proc eco_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}

# Clock-tree cells are the buffers, inverters and clock gates from the clock sources down to the
# registers and macros. Each is kept with its master, site, orientation and the pin driving it.
proc clock_tree_state {block} {
  set state [dict create]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend nets [$bterm getNet] }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    set driver_name [expr {$driver eq "NULL" ? [$net getName] : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[dict exists $state $name] || ![regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} { continue }
      dict set state $name [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $driver_name]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $state
}
