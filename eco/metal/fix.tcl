source flow/lib/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set changed {}

proc register {name} {
  foreach inst [$::block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no register $name"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

# the gate behind a pin, through any buffers that the repairs put in
proc gate_behind {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "[$net getName] has no driving cell"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "more than 8 buffers behind [[$iterm getInst] getName]"
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc note {net} {
  if {[$net getName] ni $::changed} {
    lappend ::changed [$net getName]
  }
}

# a spare gate of the cluster, taken off its tie net
proc take_spare {cluster kind} {
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![string match ${cluster}_[string tolower $kind]* $name] || [info exists ::taken($name)]} { continue }
    set ::taken($name) $inst
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match ${cluster}_tie [$net getName]]} {
        note $net
        $net setDoNotTouch 0
        $iterm disconnect
      }
    }
    return $inst
  }
  error "no free $kind left in $cluster"
}

proc wire {inst pin net} {
  note $net
  [$inst findITerm $pin] connect $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  note $net
  return $net
}

# inverting stages from a register's QN to this net, or -1 if the net does not come from it
proc inversions_from {net register} {
  set count 0
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    if {$inst eq $register} {
      return $count
    }
    set master [[$inst getMaster] getName]
    if {[string match INV* $master]} {
      incr count
    } elseif {![string match BUF* $master]} {
      return -1
    }
    set net [[$inst findITerm A] getNet]
  }
  return -1
}

proc expect_master {inst pattern} {
  if {![string match $pattern [[$inst getMaster] getName]]} {
    error "[$inst getName] is [[$inst getMaster] getName], where the base has $pattern"
  }
}

# base signals
# Bit 3 of the read timer loads (R and s1 and t3) or (READ and R and t3 ^ (t0 t1 t2)), with R the
# reset term of the state register and READ the training's read state. The new bit 4 repeats it
# with t4 and the carry t0 t1 t2 t3, and the window's end compare gains t4.
set timer {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend timer [register "u_ctrl.read_timer\[$bit\]\$_SDFFE_PP0P_"]
}
set state_high [register "u_ctrl.train_state\[1\]\$_SDFFE_PP0P_"]
set timer3_low [output_net [lindex $timer 3]]

set next3 [gate_behind [[lindex $timer 3] findITerm D]]
expect_master $next3 AO32*
set kept {}
foreach pin {A1 A2 A3} {
  set net [pin_net $next3 $pin]
  if {[inversions_from $net [lindex $timer 3]] == 1} {
    continue
  } elseif {[inversions_from $net $state_high] in {1 3 5 7}} {
    set state_high_net $net
  } else {
    lappend kept $net
  }
}
if {[llength $kept] != 1 || ![info exists state_high_net]} {
  error "[$next3 getName]: no single reset term and state bit among its A pins"
}
set reset_term [lindex $kept 0]
foreach pin {B1 B2} {
  set net [pin_net $next3 $pin]
  set driver [gate_behind [$next3 findITerm $pin]]
  if {[regexp {^X(N)?OR2} [[$driver getMaster] getName]]} {
    set increment3 $driver
  } else {
    set reading $net
  }
}
if {![info exists increment3] || ![info exists reading]} {
  error "[$next3 getName]: no increment and read term among its B pins"
}
# the repairs may have turned the XOR of t3 low into an XNOR of t3
set low3_net {}
foreach pin {A B} {
  set net [pin_net $increment3 $pin]
  if {[inversions_from $net [lindex $timer 3]] < 0} {
    set low3_net $net
  }
}
if {$low3_net eq ""} {
  error "[$increment3 getName]: no carry input beside t3"
}

# the window's end: the OR of the carry input, the read state and t3, inverted
set window_end {}
foreach iterm [$low3_net getITerms] {
  set inst [$iterm getInst]
  if {[string match OR3* [[$inst getMaster] getName]]} {
    lappend window_end $inst
  }
}
if {[llength $window_end] != 1} {
  error "[llength $window_end] OR3 gates read [$low3_net getName], where the base has one window compare"
}
set window_end [lindex $window_end 0]
set window_end_net [output_net $window_end]

puts "base: reset term [$reset_term getName], state bit [$state_high_net getName], read term [$reading getName],\
  carry input [$low3_net getName], t3 low [$timer3_low getName], window end [$window_end getName] -> [$window_end_net getName]"

# spares of the training control's first cluster
set cluster spare_training0
set flop [take_spare $cluster sdfhx1]
set carry_gate [take_spare $cluster nor2xp33]
set increment_gate [take_spare $cluster xnor2xp5]
set read_gate [take_spare $cluster nand2xp5]
set hold_gate [take_spare $cluster nand2xp5]
set next_gate [take_spare $cluster oai21xp5]
set end_gate [take_spare $cluster nor2xp33]
set end_inverter [take_spare $cluster invx1]

# bit 4: the flop's QN is t4 low, and it loads (R s1 t4) or (READ (t4 ^ t0 t1 t2 t3))
set timer4_low [output_net $flop]
set carry [new_net read_window_carry]
set increment [new_net read_window_increment]
set read_low [new_net read_window_read_low]
set hold_low [new_net read_window_hold_low]
set next [new_net read_window_next]
wire $carry_gate A $low3_net
wire $carry_gate B $timer3_low
wire $carry_gate Y $carry
wire $increment_gate A $carry
wire $increment_gate B $timer4_low
wire $increment_gate Y $increment
wire $read_gate A $reading
wire $read_gate B $increment
wire $read_gate Y $read_low
wire $hold_gate A $reset_term
wire $hold_gate B $state_high_net
wire $hold_gate Y $hold_low
wire $next_gate A1 $hold_low
wire $next_gate A2 $timer4_low
wire $next_gate B $read_low
wire $next_gate Y $next
wire $flop D $next

# the window ends at 31: every load of the old compare moves behind (end or t4 low)
set window_end_low [new_net read_window_end_low]
set window_end_new [new_net read_window_end]
note $window_end_net
foreach iterm [$window_end_net getITerms] {
  if {[$iterm isOutputSignal]} { continue }
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  $iterm disconnect
  [$inst findITerm $pin] connect $window_end_new
}
wire $end_gate A $window_end_net
wire $end_gate B $timer4_low
wire $end_gate Y $window_end_low
wire $end_inverter A $window_end_low
wire $end_inverter Y $window_end_new

# every changed net is routed again, and held tie nets keep dont_touch
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[string match spare_*_tie $name]} {
    $net setDoNotTouch 1
  }
}
foreach {name inst} [array get taken] {
  $inst setDoNotTouch 1
}
# the used flop stands for the RTL's bit 4, which the equivalence check pairs by name
set map [open $build_dir/register_map.txt w]
puts $map "[$flop getName] u_ctrl.read_timer\[4\]\$_SDFFE_PP0P_"
close $map

set list [open $::env(FIX_NETS) w]
puts $list [join [lsort $changed] \n]
close $list
puts "metal fix: [llength $changed] nets changed, [llength [array names taken]] spares used"
write_def $::env(FIX_DEF)
