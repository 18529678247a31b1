# Clock nets that must run round the engine

# The tree builder clusters sinks by distance and takes no account of the engine, which blocks every
# signal layer over 850 um in the middle of the core. A tree net whose driver lies on one side of the
# engine and some of its loads on the far side is then routed round it and loses its slew (830 ps at
# typical on a trunk net in run chip-signoff-02). Such loads get a pair of buffers at the two engine
# corners on the shorter way round, so that no clock wire runs further than the engine's side unbuffered.

proc detour_side {low high a b} {
  # going round below low or above high, whichever adds less wire
  set below [expr {abs($a - $low) + abs($b - $low)}]
  set above [expr {abs($a - $high) + abs($b - $high)}]
  return [expr {$below <= $above ? "low" : "high"}]
}

proc clock_detours {block keepout_um} {
  set engine [$block findInst u_core/u_engine]
  set box [$engine getBBox]
  set margin [ord::microns_to_dbu $keepout_um]
  set x_low [expr {[$box xMin] - $margin}]
  set x_high [expr {[$box xMax] + $margin}]
  set y_low [expr {[$box yMin] - $margin}]
  set y_high [expr {[$box yMax] + $margin}]
  set master [[ord::get_db] findMaster sg13g2_buf_16]

  set added 0
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy

    # loads that no monotone path reaches past the engine, grouped by the way round. A tree buffer that
    # the builder could not put inside the engine stands just outside its edge, so the test takes the
    # engine's own outline and the keep-out only places the new buffers.
    set groups [dict create]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $engine} continue
      lassign [[$iterm getInst] getLocation] lx ly
      set key ""
      if {min($dx, $lx) >= [$box xMin] && max($dx, $lx) <= [$box xMax] && min($dy, $ly) < [$box yMin] &&
          max($dy, $ly) > [$box yMax]} {
        set key [list x [detour_side $x_low $x_high $dx $lx] [expr {$dy < $ly ? "up" : "down"}]]
      } elseif {min($dy, $ly) >= [$box yMin] && max($dy, $ly) <= [$box yMax] && min($dx, $lx) < [$box xMin] &&
                max($dx, $lx) > [$box xMax]} {
        set key [list y [detour_side $y_low $y_high $dy $ly] [expr {$dx < $lx ? "right" : "left"}]]
      }
      if {$key ne ""} {
        dict lappend groups $key $iterm
      }
    }

    dict for {key loads} $groups {
      lassign $key axis side direction
      if {$axis eq "x"} {
        set along [expr {$side eq "low" ? $x_low : $x_high}]
        set first [list $along [expr {$direction eq "up" ? $y_low : $y_high}]]
        set second [list $along [expr {$direction eq "up" ? $y_high : $y_low}]]
      } else {
        set along [expr {$side eq "low" ? $y_low : $y_high}]
        set first [list [expr {$direction eq "right" ? $x_low : $x_high}] $along]
        set second [list [expr {$direction eq "right" ? $x_high : $x_low}] $along]
      }
      set upstream $net
      foreach corner [list $first $second] {
        set name "clkdetour_${added}"
        set buffer [odb::dbInst_create $block $master $name]
        set branch [odb::dbNet_create $block "${name}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm X] connect $branch
        $buffer setLocation {*}$corner
        $buffer setPlacementStatus PLACED
        set upstream $branch
        incr added
      }
      foreach load $loads {
        $load disconnect
        $load connect $upstream
        incr moved
      }
    }
  }
  puts "clock detours: $added buffers at the engine's corners, $moved loads moved behind them"
}

# Long clock nets
# The builder cannot place a tree buffer inside the engine, so one that belongs there stands at its edge
# and drives its leaves up to 1 mm away (205 ps of slew at typical on a frame_clk net in run
# chip-signoff-03, before its ECO). Loads further than the given distance from their driver are grouped,
# each group within the given radius of its farthest load, and each group gets a buffer of its own at its
# centre. One centre for all far loads fell inside the engine on a net with loads on two sides of it,
# which was then left as it was (161 ps at typical on a pad flop of that net, ECO check 4).
proc clock_long_nets {block far_um radius_um} {
  set engine [$block findInst u_core/u_engine]
  set box [$engine getBBox]
  set far [ord::microns_to_dbu $far_um]
  set radius [ord::microns_to_dbu $radius_um]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
      if {$distance > $far} {
        lappend loads [list $distance $lx $ly $iterm]
      }
    }
    if {[llength $loads] < 2} continue

    # groups, farthest load first
    set loads [lsort -integer -decreasing -index 0 $loads]
    while {[llength $loads]} {
      lassign [lindex $loads 0] distance seed_x seed_y
      set group {}
      set rest {}
      foreach load $loads {
        lassign $load distance lx ly
        if {abs($lx - $seed_x) + abs($ly - $seed_y) <= $radius} {
          lappend group $load
        } else {
          lappend rest $load
        }
      }
      set loads $rest
      if {[llength $group] < 2} continue
      set cx [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} continue
      set name "clkfar_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach load $group {
        set iterm [lindex $load 3]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation $cx $cy
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "long clock nets: $added buffers at far load groups"
}

# Flops on trunk nets
# The builder sometimes hangs a flop on a net that feeds tree buffers. Such a net runs to buffers far
# from its driver, and a flop at its far end got 154 ps of clock slew at typical (run chip-signoff-03,
# frame_clk, 434 to 560 um from the driver), and 211 ps on a net with only two buffers (run
# make-signoff-02, 685 um). A flop further than the given distance from the driver of a net with any
# tree buffer moves to the output of the nearest of them, where that buffer is nearer than the driver.
proc clock_trunk_flops {block far_um} {
  set far [ord::microns_to_dbu $far_um]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver "NULL"
    set buffers {}
    set flops {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          lappend buffers $inst
        }
      } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
                ![string match *gcp* $master] && ![$inst isDoNotTouch]} {
        lappend flops $iterm
      }
    }
    if {$driver eq "NULL" || ![llength $buffers] || ![llength $flops]} continue
    if {![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] dx dy
    foreach flop $flops {
      lassign [[$flop getInst] getLocation] fx fy
      set from_driver [expr {abs($fx - $dx) + abs($fy - $dy)}]
      if {$from_driver <= $far} continue
      set nearest ""
      set best 0
      foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($fx - $bx) + abs($fy - $by)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $buffer
          set best $distance
        }
      }
      if {$best >= $from_driver} continue
      set master [[$nearest getMaster] getName]
      set target [[$nearest findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
      $flop disconnect
      $flop connect $target
      incr moved
    }
  }
  puts "trunk flops: $moved flops moved from trunk nets to their nearest tree buffer"
}

# Test clock feeds
# In the test modes each clock multiplexer takes core_clk, and the tree builder hangs that input on a
# core_clk leaf (1.58 ns at slow), behind which the multiplexed domain's own tree adds 1.2 to 1.7 ns. The
# mem_fb_clk capture flops then stood 1.22 ns after the mean of the scan clock's port registers in shift
# mode (1.2 ns allowed, ECO check 4). Each multiplexer's test input gets its own chain of buffers from the
# core_clk pad instead, along the core's south edge, up past the engine's side where the engine is in the
# way, and on to the multiplexer, one buffer every step_um at most.
proc point_along {points distance} {
  foreach {x1 y1} [lrange $points 0 1] break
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

proc test_clock_feeds {block muxes step_um} {
  set engine [$block findInst u_core/u_engine]
  set box [$engine getBBox]
  set core [$block getCoreArea]
  set pad [$block findInst u_pad_core_clk]
  set root [[$pad findITerm p2c] getNet]
  set pin [[$pad findITerm p2c] getBBox]
  set step [ord::microns_to_dbu $step_um]
  set clearance [ord::microns_to_dbu 20.0]
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  set start_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set start_y [expr {[$core yMin] + [ord::microns_to_dbu 10.0]}]
  set added 0
  foreach mux_name $muxes {
    set mux [$block findInst $mux_name]
    if {$mux eq "NULL"} {
      error "test clock feeds: no instance $mux_name"
    }
    set input [$mux findITerm A1]
    set old [$input getNet]
    lassign [$mux getLocation] mx my

    # path along the south edge, and past the engine's nearer side if it stands in the way
    if {$mx > [$box xMin] && $mx < [$box xMax] && $my > [$box yMin]} {
      set side [expr {$mx - [$box xMin] < [$box xMax] - $mx ? [$box xMin] - $clearance : [$box xMax] + $clearance}]
      set points [list $start_x $start_y $side $start_y $side $my $mx $my]
    } else {
      set points [list $start_x $start_y $mx $start_y $mx $my]
    }
    set length 0
    for {set index 2} {$index < [llength $points]} {incr index 2} {
      lassign [lrange $points [expr {$index - 2}] [expr {$index + 1}]] x1 y1 x2 y2
      incr length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {max(1, int(ceil(double($length) / $step)))}]

    set upstream $root
    for {set index 0} {$index < $count} {incr index} {
      set name "test_clock_feed_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      [$buffer findITerm A] connect $upstream
      [$buffer findITerm X] connect $branch
      $buffer setLocation {*}[point_along $points [expr {$length * $index / $count}]]
      $buffer setPlacementStatus PLACED
      set upstream $branch
      incr added
    }
    set held [$mux isDoNotTouch]
    $mux setDoNotTouch 0
    $input disconnect
    $input connect $upstream
    $mux setDoNotTouch $held
    drop_idle_clock_buffers $old
    puts "test clock feeds: $mux_name A1 from the core_clk pad through $count buffers over [expr {$length / 1000}] um"
  }
}
