# Memory output flops beside their pads

# Every memory output and data enable leaves the chip from a flop, so that all of them see about the
# same clock-to-pad delay against mem_clk. The placer pulls those flops towards the memory controller,
# up to 1.7 mm from their pads, so after global placement we move each one to the core edge nearest
# its pad and leave detailed placement to legalize it. Where an SRAM strip stands in front of the pad,
# the flop goes to the nearest free spot beside the strip, in a channel or at its end.

# The flow sources this file inside a procedure, so what free_spot reads is kept in the global namespace.
set block [ord::get_db_block]
set ::pad_flop_core [$block getCoreArea]
set ::pad_flop_inset [ord::microns_to_dbu 5.0]
set halo [ord::microns_to_dbu [expr {$::env(CHIP_MACRO_HALO_UM) + 2.0}]]

set ::pad_flop_keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::pad_flop_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# Point of the core outside every macro keep-out with the shortest route to the pad pin. A point behind
# a strip (on its side away from the pad) is reached only round one of the strip's ends, so its route is
# counted that way. Taking the nearest keep-out edge instead put the dq 8 and 9 flops behind the east
# strip, and their routes to the pads ran round it (0.22 pF on a dq enable, run make-signoff-03).
proc route_length {x y keepout pin_x pin_y} {
  lassign $keepout x1 y1 x2 y2
  set direct [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  set behind [expr {($pin_x >= $x2 && $x <= $x1) || ($pin_x <= $x1 && $x >= $x2) ||
                    ($pin_y >= $y2 && $y <= $y1) || ($pin_y <= $y1 && $y >= $y2)}]
  if {!$behind} {
    return $direct
  }
  if {$x <= $x1 || $x >= $x2} {
    set around [expr {min(abs($y - $y1) + abs($pin_y - $y1), abs($y - $y2) + abs($pin_y - $y2))}]
    return [expr {$around + abs($x - $pin_x)}]
  }
  set around [expr {min(abs($x - $x1) + abs($pin_x - $x1), abs($x - $x2) + abs($pin_x - $x2))}]
  return [expr {$around + abs($y - $pin_y)}]
}

proc free_spot {x y} {
  set core $::pad_flop_core
  set inset $::pad_flop_inset
  set keepouts $::pad_flop_keepouts
  set pin_x $x
  set pin_y $y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  foreach pass {1 2} {
    foreach keepout $keepouts {
      lassign $keepout x1 y1 x2 y2
      if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} {
        continue
      }
      set exits {}
      foreach {ex ey} [list $x1 $y $x2 $y $x $y1 $x $y2] {
        if {$ex > [$core xMin] && $ex < [$core xMax] && $ey > [$core yMin] && $ey < [$core yMax]} {
          lappend exits [list [route_length $ex $ey $keepout $pin_x $pin_y] $ex $ey]
        }
      }
      lassign [lindex [lsort -integer -index 0 $exits] 0] distance x y
    }
  }
  return [list $x $y]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Each memory pad's core pin, and the flop that drives it
set targets {}
foreach pad [$block getInsts] {
  if {![string match u_pad_mem_* [$pad getName]]} {
    continue
  }
  foreach iterm [$pad getITerms] {
    if {[[$iterm getMTerm] getName] ni {c2p c2p_en}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    # the flop, with the inverter that a set flop is mapped with or the delay cells of a data enable
    set movers {}
    set driver [net_driver $net]
    for {set hops 0} {$hops < 3 && $driver ne "" && ![[$driver getMaster] isSequential] && \
         [llength [input_nets $driver]] == 1} {incr hops} {
      lappend movers $driver
      set driver [net_driver [lindex [input_nets $driver] 0]]
    }
    if {$driver eq "" || ![[$driver getMaster] isSequential]} {
      continue
    }
    lappend movers $driver
    set pin [$iterm getBBox]
    dict lappend targets $movers [free_spot [expr {([$pin xMin] + [$pin xMax]) / 2}] \
      [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
}

# A flop that drives several pads goes to the middle of their spots
set moved 0
dict for {movers spots} $targets {
  set x [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 0}]] / [llength $spots]}]
  set y [expr {[tcl::mathop::+ {*}[lmap spot $spots {lindex $spot 1}]] / [llength $spots]}]
  foreach inst $movers {
    $inst setLocation {*}[free_spot $x $y]
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts "pad flops: $moved memory output flops moved beside their pads"
