# Top scan segments behind the engine's chains

# Chain i runs from fin_data[i] through the test_mode gate into engine chain i, and the engine's scan
# output then feeds segment i of the top, whose last flop takes the engine's place at the fout_data[i]
# mux. The engine's scan inputs stay wired as in the RTL.

source $::env(FLOW_LIB)/scan.tcl

proc scan::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan::pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A lockup latch on a given clock net, for the hop out of a hardened block whose flops are not ours
proc scan::lockup_on {clock_net data_net name location} {
  set block [scan::block]
  set latch [odb::dbInst_create $block [scan::master sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [scan::master sg13g2_tiehi] "${name}_tie"]
  set tie_net [odb::dbNet_create $block "${name}_reset_b"]
  [scan::iterm $tie L_HI] connect $tie_net
  [scan::iterm $latch RESET_B] connect $tie_net
  [scan::iterm $latch GATE_N] connect $clock_net
  [scan::iterm $latch D] connect $data_net
  set out_net [odb::dbNet_create $block "${name}_q"]
  [scan::iterm $latch Q] connect $out_net
  foreach cell [list $latch $tie] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  return $out_net
}

# Order registers round a centre, sector by sector, and along the radius within each sector, outward
# and inward in turn. Around the engine this keeps every hop inside the ring of logic that surrounds
# it, where a serpentine across the die crosses the engine on every band (hops of about 1,100 um).
proc scan::ring_order {insts center sectors} {
  lassign $center cx cy
  set pi 3.14159265358979
  set keyed {}
  foreach inst $insts {
    lassign [scan::center $inst] x y
    set angle [expr {atan2($y - $cy, $x - $cx) + $pi}]
    set sector [expr {min($sectors - 1, int($angle / (2 * $pi) * $sectors))}]
    set radius [expr {hypot($x - $cx, $y - $cy)}]
    set along [expr {$sector % 2 ? -$radius : $radius}]
    lappend keyed [list $sector $along [$inst getName] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $item 3]
  }
  return $ordered
}

# Flops of every clock, one clock after the other: the largest in ring order round the engine, and each
# smaller one nearest first from where the one before ended.
proc scan::ordered_flops_round {center} {
  set block [scan::block]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_sdfrbpq?_\d+$} [[$inst getMaster] getName]]} {
      dict lappend groups [scan::clock_of $inst] $inst
    }
  }
  set sized {}
  dict for {clock members} $groups {
    lappend sized [list [llength $members] $clock]
  }
  set ordered {}
  foreach item [lsort -integer -decreasing -index 0 [lsort -index 1 $sized]] {
    set members [dict get $groups [lindex $item 1]]
    if {![llength $ordered]} {
      set ordered [scan::ring_order $members $center 72]
    } else {
      lappend ordered {*}[scan::nearest_path $members [scan::center [lindex $ordered end]]]
    }
  }
  return [list [dict size $groups] $ordered]
}

# Nearest neighbour first, from a given point. The smaller domains sit in a few clusters (frame logic
# west and south, read capture east), where a ring order would jump between clusters several times.
proc scan::nearest_path {insts from} {
  set left {}
  foreach inst $insts {
    lappend left [list {*}[scan::center $inst] $inst [$inst getName]]
  }

  # Ties go to the first name. The text of an object handle is an address, which changes from run to run.
  set left [lsort -index 3 $left]
  set path {}
  lassign $from x y
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend path $inst
    set left [lreplace $left $best $best]
  }
  return $path
}

# Stitch the block's own flops into segments behind a hardened block's chains: segment i starts at
# the block's output pin i and ends at the loads that pin had. Each segment is an arc of the ring
# round the block and runs the way that keeps its first and last hops shortest.
proc scan::stitch_behind {block_inst out_pin clock_pin enable_pin {report ""}} {
  set block [scan::block]
  set inst [$block findInst $block_inst]
  if {$inst eq "NULL"} {
    utl::error FLW 911 "scan: no instance $block_inst"
  }
  set outputs {}
  for {set chain 0} {[$inst findITerm "$out_pin\[$chain\]"] ne "NULL"} {incr chain} {
    lappend outputs [$inst findITerm "$out_pin\[$chain\]"]
  }
  set chains [llength $outputs]
  if {$chains == 0} {
    utl::error FLW 912 "scan: $block_inst has no pin $out_pin\[0\]"
  }
  set block_clock_net [[scan::iterm $inst $clock_pin] getNet]
  set block_clock [scan::clock_of_net $block_clock_net]
  set enable_net [[scan::iterm $inst $enable_pin] getNet]
  if {$enable_net eq "NULL"} {
    utl::error FLW 913 "scan: $block_inst/$enable_pin is open"
  }

  lassign [scan::ordered_flops_round [scan::center $inst]] clocks ordered
  set total [llength $ordered]
  if {$total < $chains} {
    utl::error FLW 914 "scan: $total scan flops for $chains chains"
  }
  set base [expr {$total / $chains}]
  set extra [expr {$total % $chains}]
  set start 0
  set lines {}
  set lockups 0
  set longest 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    set output [lindex $outputs $chain]
    set start_net [$output getNet]
    if {$start_net eq "NULL"} {
      utl::error FLW 915 "scan: $block_inst/$out_pin\[$chain\] is open"
    }
    set loads {}
    foreach iterm [$start_net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0} {
      utl::error FLW 916 "scan: $block_inst/$out_pin\[$chain\] has no load"
    }

    # direction of travel
    set head [scan::pin_center $output]
    set tail [scan::pin_center [lindex $loads 0]]
    set forward [expr {[scan::distance $head [scan::center [lindex $members 0]]] + \
                       [scan::distance [scan::center [lindex $members end]] $tail]}]
    set backward [expr {[scan::distance $head [scan::center [lindex $members end]]] + \
                        [scan::distance [scan::center [lindex $members 0]] $tail]}]
    if {$backward < $forward} {
      set members [lreverse $members]
    }
    set members [scan::safe_end $members $chain]

    foreach load $loads {
      $load disconnect
    }
    set first_net $start_net
    if {[scan::clock_of [lindex $members 0]] ne $block_clock} {
      set first_net [scan::lockup_on $block_clock_net $start_net "scan_lockup_${chain}_head" \
        [[lindex $members 0] getLocation]]
      incr lockups
    }
    lassign [scan::link $members $first_net $enable_net $chain] last_net added
    incr lockups $added
    foreach load $loads {
      $load connect $last_net
    }

    # longest hop, for the report
    set previous $head
    foreach member $members {
      set here [scan::center $member]
      set hop [scan::distance $previous $here]
      if {$hop > $longest} {
        set longest $hop
      }
      set previous $here
    }
    lappend lines [format "chain %d length %d first %s last %s" $chain $length [[lindex $members 0] getName] [[lindex $members end] getName]]
  }
  scan::remove_idle_ties
  lappend lines "clocks $clocks lockups $lockups flops $total"
  lappend lines [format "longest hop %.1f um" [expr {$longest / double([$block getDbUnitsPerMicron])}]]
  scan::write_report $lines $report
}
