set eco_dir build/eco
set eco_touch_limit_pct 4.0

# sign-off read the bank's hold 6.5 ps worse than the flow's extraction, so the repair keeps
# the base flow's margin on top of the revised uncertainty
set eco_hold_margin 8
# The top's hold buffers stand at 6.75% of its cell area in the base, near the 7% limit, so its
# revision keeps a smaller margin over the revised uncertainty.
if {$level eq "ldq_top"} {
  set eco_hold_margin 3
}

# taps, fill and decaps are not counted as instances of the design
proc eco_counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    return 0
  }
  return [expr {![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}]
}
