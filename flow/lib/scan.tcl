# Scan insertion on the database: flop swap after the floorplan, stitching after global placement

namespace eval scan {
  variable buffer_masters {^sg13g2_(buf|dlygate)}
  variable inverter_masters {^sg13g2_inv_}
  variable gate_masters {^sg13g2_s?lgcp_}
  variable mux_masters {^sg13g2_mux2_}

  # Synchronizer first stages, by register name (the stage flop of sync_bit and reset_sync)
  variable first_stage_pattern {(^|/)stage\$}
}

proc scan::block {} {
  return [ord::get_db_block]
}

proc scan::master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 901 "scan: no master $name in the libraries"
  }
  return $master
}

proc scan::iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 902 "scan: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc scan::port_net {name} {
  set bterm [[scan::block] findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 903 "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan::block] $name]
    $bterm connect $net
  }
  return $net
}

# Swap every D flop for its scan twin of the same drive and outputs (dfrbp to sdfrbp, dfrbpq to sdfrbpq).
# Names, placement and connections stay, and SCD and SCE are left open for stitching.
proc scan::swap_flops {} {
  set block [scan::block]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(dfrbpq?_\d+)$} $name -> base]} continue
    set scan_master [scan::master sg13g2_s$base]

    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isSpecial]} continue
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set inst_name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set dont_touch [$inst isDoNotTouch]

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
    foreach {pin net} $connections {
      [scan::iterm $scan_inst $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    $scan_inst setDoNotTouch $dont_touch
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops"
  return $swapped
}

# The clock a register's clock pin follows back to a port or to a driver other than a buffer,
# inverter, clock gate or clock mux (functional input), with its polarity: {root inverted}.
proc scan::clock_of {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  return [scan::clock_of_net [$pin getNet]]
}

proc scan::clock_of_net {net} {
  variable buffer_masters
  variable inverter_masters
  variable gate_masters
  variable mux_masters

  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $inverted]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp $buffer_masters $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp $inverter_masters $master]} {
      set inverted [expr {!$inverted}]
      set net [[$cell findITerm A] getNet]
    } elseif {[regexp $gate_masters $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp $mux_masters $master]} {
      set net [[$cell findITerm A0] getNet]
    } else {
      return [list "[$cell getName]/[[$driver getMTerm] getName]" $inverted]
    }
  }
  return [list unresolved $inverted]
}

proc scan::center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order registers along a serpentine over bands of the given height, so that neighbours in a
# chain are neighbours on the die.
proc scan::serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [scan::center $inst] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

proc scan::connect_pin {inst pin net} {
  set iterm [scan::iterm $inst $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The net on a register's output, created if the output is open
proc scan::output_net {inst} {
  set iterm [scan::iterm $inst Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [scan::block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# A latch open while the launching clock is low, so that data launched on a rising edge of one
# clock holds until the next clock's rising edge has passed.
proc scan::lockup {from_inst name} {
  set block [scan::block]
  set latch [odb::dbInst_create $block [scan::master sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [scan::master sg13g2_tiehi] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_b"]
  [scan::iterm $tie L_HI] connect $tie_net
  [scan::iterm $latch RESET_B] connect $tie_net
  [scan::iterm $latch GATE_N] connect [[scan::iterm $from_inst CLK] getNet]
  [scan::iterm $latch D] connect [scan::output_net $from_inst]
  set out_net [odb::dbNet_create $block "${name}_q"]
  [scan::iterm $latch Q] connect $out_net
  foreach cell [list $latch $tie] {
    $cell setLocation [[$from_inst getBBox] xMin] [[$from_inst getBBox] yMin]
    $cell setPlacementStatus PLACED
  }
  return $out_net
}

# Every scan flop of the block, grouped by clock (largest group first), each group in serpentine
# order, so that a chain cut from the list changes clock as few times as it can.
proc scan::ordered_flops {} {
  set block [scan::block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
      dict lappend groups [scan::clock_of $inst] $inst
    }
  }
  set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set sized {}
  dict for {clock members} $groups {
    lappend sized [list [llength $members] $clock]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $sized]] {
    lappend ordered {*}[scan::serpentine [dict get $groups [lindex $item 1]] $band]
  }
  return [list [dict size $groups] $ordered]
}

# A chain must not end on a synchronizer's first stage, whose output would then leave its domain
# for the next block or pin: such a flop moves ahead of the last ordinary one.
proc scan::safe_end {members chain} {
  variable first_stage_pattern
  set last [lindex $members end]
  if {![regexp $first_stage_pattern [$last getName]]} {
    return $members
  }
  for {set index [expr {[llength $members] - 2}]} {$index >= 0} {incr index -1} {
    if {![regexp $first_stage_pattern [[lindex $members $index] getName]]} break
  }
  if {$index < 0} {
    utl::error FLW 905 "scan: chain $chain holds only synchronizer first stages"
  }
  return [concat [lrange $members 0 [expr {$index - 1}]] [lrange $members [expr {$index + 1}] end] \
    [list [lindex $members $index]]]
}

# Link the members from the start net on, with a lockup latch at each change of clock and, when
# end_clock is given, at the end too. Returns the chain's last net and the lockups added.
proc scan::link {members start_net enable_net chain {end_clock ""}} {
  set previous_net $start_net
  set previous_clock ""
  set previous_inst ""
  set lockups 0
  foreach inst $members {
    set clock [scan::clock_of $inst]
    if {$previous_inst ne "" && $clock ne $previous_clock} {
      set previous_net [scan::lockup $previous_inst "scan_lockup_${chain}_$lockups"]
      incr lockups
    }
    scan::connect_pin $inst SCD $previous_net
    scan::connect_pin $inst SCE $enable_net
    set previous_net [scan::output_net $inst]
    set previous_clock $clock
    set previous_inst $inst
  }
  if {$end_clock ne "" && $previous_inst ne "" && $end_clock ne $previous_clock} {
    set previous_net [scan::lockup $previous_inst "scan_lockup_${chain}_$lockups"]
    incr lockups
  }
  return [list $previous_net $lockups]
}

# Ties left without a load once the scan outputs moved
proc scan::remove_idle_ties {} {
  set block [scan::block]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_tie(hi|lo)$} [[$inst getMaster] getName]]} continue
    set net [[scan::iterm $inst [expr {[$inst findITerm L_HI] ne "NULL" ? "L_HI" : "L_LO"}]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      odb::dbInst_destroy $inst
    }
  }
}

proc scan::write_report {lines report} {
  foreach line $lines {
    puts "scan: $line"
  }
  if {$report ne ""} {
    set file [open $report w]
    puts $file [join $lines "\n"]
    close $file
  }
}

# Stitch every scan flop into the given number of chains, from in_port[i] to out_port[i], with
# lengths that differ by one at most.
proc scan::stitch {chains in_port out_port enable_port {report ""}} {
  set block [scan::block]
  lassign [scan::ordered_flops] clocks ordered
  set total [llength $ordered]
  if {$total < $chains} {
    utl::error FLW 904 "scan: $total scan flops for $chains chains"
  }

  set enable_net [scan::port_net $enable_port]
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set lines {}
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [scan::safe_end [lrange $ordered $start [expr {$start + $length - 1}]] $chain]
    incr start $length
    lassign [scan::link $members [scan::port_net "$in_port\[$chain\]"] $enable_net $chain] last_net added
    incr lockups $added

    # The RTL ties the scan output low, so the port leaves its tie for the last flop's output.
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    if {$out_bterm eq "NULL"} {
      utl::error FLW 906 "scan: no port $out_port\[$chain\]"
    }
    if {[$out_bterm getNet] ne "NULL"} {
      $out_bterm disconnect
    }
    $out_bterm connect $last_net
    lappend lines [format "chain %d length %d first %s last %s" $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  scan::remove_idle_ties
  lappend lines "clocks $clocks lockups $lockups flops $total"
  scan::write_report $lines $report
}

# Stitch the block's own scan flops into segments placed in front of a hardened block's chains:
# segment i runs from the net on the block's scan input pin i to that pin. The segments take
# lengths that differ by one at most, so that with the block's equal chains all chains stay
# balanced. A lockup latch closes a segment whose last flop is not on the block's clock. The
# segments share the block's scan enable.
proc scan::stitch_ahead_of {block_inst in_pin clock_pin enable_pin {report ""}} {
  set block [scan::block]
  set inst [$block findInst $block_inst]
  if {$inst eq "NULL"} {
    utl::error FLW 907 "scan: no instance $block_inst"
  }
  set inputs {}
  for {set chain 0} {[$inst findITerm "$in_pin\[$chain\]"] ne "NULL"} {incr chain} {
    lappend inputs [$inst findITerm "$in_pin\[$chain\]"]
  }
  set chains [llength $inputs]
  if {$chains == 0} {
    utl::error FLW 908 "scan: $block_inst has no pin $in_pin\[0\]"
  }
  set end_clock [scan::clock_of_net [[scan::iterm $inst $clock_pin] getNet]]
  set enable_net [[scan::iterm $inst $enable_pin] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 909 "scan: $block_inst/$enable_pin is open"
  }

  lassign [scan::ordered_flops] clocks ordered
  set total [llength $ordered]
  if {$total < $chains} {
    utl::error FLW 904 "scan: $total scan flops for $chains chains"
  }
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set lines {}
  set lockups 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [scan::safe_end [lrange $ordered $start [expr {$start + $length - 1}]] $chain]
    incr start $length
    set input [lindex $inputs $chain]
    set start_net [$input getNet]
    if {$start_net eq "NULL"} {
      utl::error FLW 910 "scan: $block_inst/$in_pin\[$chain\] is open"
    }
    lassign [scan::link $members $start_net $enable_net $chain $end_clock] last_net added
    incr lockups $added
    $input disconnect
    $input connect $last_net
    lappend lines [format "chain %d length %d first %s last %s" $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  scan::remove_idle_ties
  lappend lines "clocks $clocks lockups $lockups flops $total"
  scan::write_report $lines $report
}
