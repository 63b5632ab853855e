proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

# The kit's scan flops differ from the plain ones by their SE and SI pins, which the
# database refuses to swap in place, so each flop is made again under its own name.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(R|L|SL)$} $plain -> edge size vt]} {
      if {[regexp {^(DFF|DHL|DLL)} $plain]} {
        error "[$inst getName] is a $plain, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  puts "scan swap: $swapped flops"
  return $swapped
}

# clock port that reaches a register's clock pin through buffers and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "clock of [$inst getName] has no driver"
    }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} {
      set input [$gate findITerm A]
    }
    if {$input eq "NULL"} {
      error "clock of [$inst getName] passes [$gate getName], which is no buffer or clock gate"
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is deeper than 64 stages"
}

# registers in serpentine order: bands across the core, alternate bands walked back
proc serpentine {insts} {
  set band [to_dbu $::scan_band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc synchronizer_first_stage {inst} {
  return [regexp {sync[^/]*/stage1|sync[^.]*\.stage1|sync.*stage1} [$inst getName]]
}

# buffer from a register's output to a scan-out port, which drops whatever tied it low before
proc drive_scan_out {port_name net} {
  set block [ord::get_db_block]
  set out_net [port_net $port_name]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        set other_net [$other getNet]
        if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND}} { set used 1 }
      }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] scan_out_buffer_[string map {[ _ ] {}} $port_name]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $buffer setLocation {*}[[$iterm getInst] getLocation]
    }
  }
  $buffer setPlacementStatus PLACED
}

# one chain: scan-in port, registers in order, scan-out port
proc stitch_chain {in_port out_port insts} {
  if {[llength $insts] < 2} {
    error "chain $in_port has [llength $insts] registers"
  }
  set last [lindex $insts end]
  if {[synchronizer_first_stage $last]} {
    set insts [lreplace $insts end-1 end $last [lindex $insts end-1]]
  }
  set previous [port_net $in_port]
  foreach inst $insts {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $previous
    set previous [net_of $inst QN]
  }
  drive_scan_out $out_port $previous
  return [llength $insts]
}

# chains of one clock, cut from one serpentine walk, so that each covers a region
proc stitch_clock {clock chains first_chain} {
  set block [ord::get_db_block]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]] && [clock_root $inst] eq $clock} {
      lappend members $inst
    }
  }
  set ordered [serpentine $members]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set begin [expr {$count * $chain / $chains}]
    set end [expr {$count * ($chain + 1) / $chains - 1}]
    set index [expr {$first_chain + $chain}]
    set length [stitch_chain scan_in\[$index\] scan_out\[$index\] [lrange $ordered $begin $end]]
    puts "scan chain $index: clock $clock, $length registers"
  }
}

# a partition's chains pass through the top from its own scan ports
proc pass_chains {inst first_chain chains} {
  for {set chain 0} {$chain < $chains} {incr chain} {
    set index [expr {$first_chain + $chain}]
    set scan_in [$inst findITerm scan_in\[$chain\]]
    if {[$scan_in getNet] ne "NULL"} { $scan_in disconnect }
    $scan_in connect [port_net scan_in\[$index\]]
    # the netlist may already join the partition's scan-out pin to the port, which then needs no buffer
    set scan_out [$inst findITerm scan_out\[$chain\]]
    if {[$scan_out getNet] ne [port_net scan_out\[$index\]]} {
      drive_scan_out scan_out\[$index\] [net_of $inst scan_out\[$chain\]]
    }
    puts "scan chain $index: through [$inst getName]"
  }
}
