# Memory interface clock branch

# The memory pad flops, the dq enable flops and the mem_clk inverter set every margin at the SRAM between
# them, so they get one branch of their own from the core_clk pad. Before the tree is built they are taken
# off the core_clk net, so the builder balances the rest of the core without them. After it, a buffered
# branch runs from the pad round the engine to leaf buffers at groups of up to eight of them, and each
# leaf gets padding buffers until every leaf has the delay of the farthest one.

# Clock pin of the flop behind a pad pin, through at most three single-input cells
proc memory_clock_source {iterm} {
  set net [$iterm getNet]
  for {set hops 0} {$hops < 4 && $net ne "NULL"} {incr hops} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      return "NULL"
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      foreach pin [$driver getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK" || [[$pin getMTerm] getName] eq "CLK"} {
          return $pin
        }
      }
      return "NULL"
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {[llength $inputs] != 1} {
      return "NULL"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

# Every pad flop clock pin and the input of the inverter that drives the mem_clk pad
proc memory_clock_sinks {block} {
  set sinks {}
  foreach pad [lsort [lmap inst [$block getInsts] {
      expr {[string match u_pad_mem_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set pad [$block findInst $pad]
    set master [[$pad getMaster] getName]
    if {[$pad getName] eq "u_pad_mem_clk"} {
      set driver "NULL"
      foreach iterm [[[$pad findITerm c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
        error "memory clock: mem_clk pad is not driven by an inverter"
      }
      lappend sinks [$driver findITerm A]
      continue
    }
    foreach name {c2p c2p_en} {
      set iterm [$pad findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      set clock [memory_clock_source $iterm]
      if {$clock eq "NULL"} {
        error "memory clock: no flop behind [$pad getName]/$name"
      }
      if {[lsearch -exact $sinks $clock] < 0} {
        lappend sinks $clock
      }
    }
  }
  return $sinks
}

# Before the tree: park the sinks on a net of their own
proc memory_clock_park {block} {
  set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set parked [odb::dbNet_create $block memory_clock_parked]
  set count 0
  foreach sink [memory_clock_sinks $block] {
    set inst [$sink getInst]
    if {[$sink getNet] ne $root} {
      error "memory clock: [$inst getName] is not clocked by the core_clk pad ([[$sink getNet] getName])"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $sink disconnect
    $sink connect $parked
    $inst setDoNotTouch $held
    incr count
  }
  puts "memory clock: $count sinks parked before the tree"
}

# A point moved out of every macro's keep-out, to the nearest edge
proc memory_clock_free {block x y} {
  if {![info exists ::memory_clock_keepouts]} {
    set halo [ord::microns_to_dbu [expr {$::env(CHIP_MACRO_HALO_UM) + 4.0}]]
    set ::memory_clock_keepouts {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::memory_clock_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
  }
  set core [$block getCoreArea]
  foreach pass {1 2} {
    foreach keepout $::memory_clock_keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
      set exits {}
      foreach {ex ey} [list $x1 $y $x2 $y $x $y1 $x $y2] {
        if {$ex > [$core xMin] && $ex < [$core xMax] && $ey > [$core yMin] && $ey < [$core yMax]} {
          lappend exits [list [expr {abs($ex - $x) + abs($ey - $y)}] $ex $ey]
        }
      }
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
  }
  return [list $x $y]
}

# Point at a given distance along a polyline
proc memory_clock_along {points distance} {
  lassign [lrange $points 0 1] x1 y1
  foreach {x2 y2} [lrange $points 2 end] {
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      set fraction [expr {$length > 0 ? double($distance) / $length : 0.0}]
      return [list [expr {int($x1 + ($x2 - $x1) * $fraction)}] [expr {int($y1 + ($y2 - $y1) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
    set x1 $x2
    set y1 $y2
  }
  return [list $x1 $y1]
}

proc memory_clock_length {points} {
  set length 0
  for {set index 2} {$index < [llength $points]} {incr index 2} {
    lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x1 y1 x2 y2
    incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return $length
}

proc memory_clock_buffer {block name input x y} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  lassign [memory_clock_free $block $x $y] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# After the tree: build the branch and hang the parked sinks on it
proc memory_clock_branch {block step_um pad_ns per_mm_ns} {
  set parked [$block findNet memory_clock_parked]
  if {$parked eq "NULL"} {
    error "memory clock: no parked sinks"
  }
  set sinks [lmap iterm [$parked getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set sinks [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $sinks]
  set core [$block getCoreArea]
  set engine [[$block findInst u_core/u_engine] getBBox]
  set step [ord::microns_to_dbu $step_um]
  set clearance [ord::microns_to_dbu 40.0]

  # corridors beside the engine, and below the north SRAM strip
  set west_x [expr {[$engine xMin] - $clearance}]
  set east_x [expr {[$engine xMax] + $clearance}]
  set north_y [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMin] > [$engine yMax]} {
      set north_y [expr {min($north_y, [[$inst getBBox] yMin])}]
    }
  }
  set north_y [expr {$north_y - [ord::microns_to_dbu 30.0]}]
  set south_y [$core yMin]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] < [$engine yMin]} {
      set south_y [expr {max($south_y, [[$inst getBBox] yMax])}]
    }
  }
  set south_y [expr {($south_y + [$engine yMin]) / 2}]

  # groups of up to eight along the pad ring: the north edge west to east, then the east edge north to south
  set keyed {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    if {[$core yMax] - $y < [$core xMax] - $x} {
      set position $x
    } else {
      set position [expr {[$core xMax] - [$core xMin] + [$core yMax] - $y}]
    }
    lappend keyed [list $position $x $y $sink]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set groups {}
  set group {}
  set reach [ord::microns_to_dbu 240.0]
  foreach entry $keyed {
    if {[llength $group] == 8 || ([llength $group] && [lindex $entry 0] - [lindex $group 0 0] > $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group

  # the inverter on a leaf of its own, so that its edge can be moved
  set inverter {}
  set kept {}
  foreach group $groups {
    set rest {}
    foreach entry $group {
      if {[[[[lindex $entry 3] getInst] getMaster] isSequential]} {
        lappend rest $entry
      } else {
        lappend inverter $entry
      }
    }
    if {[llength $rest]} {
      lappend kept $rest
    }
  }
  set groups [linsert $kept end $inverter]

  # a path from the pad for each group: north between the south SRAMs, along the channel below the engine,
  # up beside the engine on the shorter side and along the channel below the north SRAMs
  set pad_pin [[[$block findInst u_pad_core_clk] findITerm p2c] getBBox]
  set root_x [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2}]
  set root_y [expr {[$core yMin] + [ord::microns_to_dbu 20.0]}]
  set leaves {}
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] / [llength $group]}]
    lassign [memory_clock_free $block $x $y] x y
    set turn_y [expr {min($y, $north_y)}]
    set best {}
    foreach side_x [list $west_x $east_x] {
      set points [list $root_x $root_y $root_x $south_y $side_x $south_y $side_x $turn_y $x $turn_y $x $y]
      if {![llength $best] || [memory_clock_length $points] < [memory_clock_length $best]} {
        set best $points
      }
    }
    lappend leaves [list $best $group]
  }

  # stages every step along each path, shared where paths run together
  set root [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
  set top [memory_clock_buffer $block memory_clock_root $root $root_x $root_y]
  set nodes [dict create root $top]
  set index 0
  set delays {}
  set tails {}
  foreach leaf $leaves {
    lassign $leaf points group
    set length [memory_clock_length $points]
    set count [expr {max(1, int(ceil(double($length) / $step)))}]
    set key root
    for {set stage 1} {$stage < $count} {incr stage} {
      lassign [memory_clock_along $points [expr {$step * $stage}]] x y
      set parent $key
      append key "/$x,$y"
      if {![dict exists $nodes $key]} {
        dict set nodes $key [memory_clock_buffer $block memory_clock_[incr index] [dict get $nodes $parent] $x $y]
      }
    }
    lappend delays [expr {$count * $pad_ns + $length / 1000.0 / 1000.0 * $per_mm_ns}]
    lappend tails [list $key $points]
  }

  # padding, then the leaf buffer at the group
  set latest [tcl::mathfunc::max {*}$delays]
  set leaf_nets {}
  foreach leaf $leaves tail $tails delay $delays {
    lassign $leaf points group
    lassign $tail key
    set net [dict get $nodes $key]
    lassign [lrange $points end-1 end] x y
    set padding [expr {int(floor(($latest - $delay) / $pad_ns))}]
    for {set count 0} {$count < $padding} {incr count} {
      set net [memory_clock_buffer $block memory_clock_[incr index] $net $x [expr {$y - [ord::microns_to_dbu 8.0] * ($count + 1)}]]
    }
    set net [memory_clock_buffer $block memory_clock_leaf_[llength $leaf_nets] $net $x $y]
    foreach entry $group {
      set sink [lindex $entry 3]
      set inst [$sink getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $sink disconnect
      $sink connect $net
      $inst setDoNotTouch $held
    }
    lappend leaf_nets $net
    puts [format "memory clock: leaf %d, %d sinks at (%.0f, %.0f) um, %.0f um from the pad, %d padding buffers" \
      [expr {[llength $leaf_nets] - 1}] [llength $group] [expr {$x / 1000.0}] [expr {$y / 1000.0}] \
      [expr {[memory_clock_length $points] / 1000.0}] $padding]
  }
  odb::dbNet_destroy $parked
  puts "memory clock: [expr {$index + [llength $leaf_nets] + 1}] buffers, [llength $sinks] sinks"
  return $leaf_nets
}

# Leaf arrivals from the timer, and padding for the early ones
proc memory_clock_balance {block leaf_nets pad_ns pass} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set leaves {}
  set arrivals {}
  foreach net $leaf_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    lappend leaves $leaf
    lappend arrivals [get_property [get_pins [$leaf getName]/X] arrival_max_rise]
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach leaf $leaves arrival $arrivals {
    set padding [expr {int(floor(($latest - $arrival) / $pad_ns + 0.3))}]
    puts [format "memory clock: %s at %.3f ns, %d more padding" [$leaf getName] $arrival $padding]
    set input [$leaf findITerm A]
    set upstream [$input getNet]
    lassign [$leaf getLocation] x y
    for {set count 0} {$count < $padding} {incr count} {
      set name memory_clock_pass${pass}_[$leaf getName]_$count
      set upstream [memory_clock_buffer $block $name $upstream [expr {$x + [ord::microns_to_dbu 8.0] * ($count + 1)}] $y]
      incr added
    }
    if {$padding > 0} {
      $input disconnect
      $input connect $upstream
    }
  }
  return $added
}

# Forwarded clock edge
# With the leaves balanced the enables keep less setup than hold at the SRAM (+0.10 and +0.54 ns at the slow
# corner on the clock tree database of run mem-branch-01), so the mem_clk inverter's leaf gets padding buffers
# that move its edge later, each about 0.1 ns at the slow corner and 0.05 ns at the fast one. The count is
# fixed here rather than read from the flow's timer, which loads every corner at once and then times the
# generated mem_clk with the fast corner's clock path.
proc memory_clock_lag {block leaf_nets count} {
  set leaf "NULL"
  foreach iterm [[lindex $leaf_nets end] getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf [$iterm getInst]
    }
  }
  set input [$leaf findITerm A]
  set upstream [$input getNet]
  lassign [$leaf getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set upstream [memory_clock_buffer $block memory_clock_lag_$index $upstream $x \
      [expr {$y + [ord::microns_to_dbu 8.0] * ($index + 1)}]]
  }
  $input disconnect
  $input connect $upstream
  puts "memory clock: mem_clk $count buffers later"
}

# Branch nets and buffers stay as built
proc memory_clock_hold {block} {
  foreach inst [$block getInsts] {
    if {[string match memory_clock_* [$inst getName]]} {
      $inst setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
  }
}
