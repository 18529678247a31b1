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
# chip-signoff-03, before its ECO). Loads further than the given distance from their driver get a buffer of
# their own at their centre. At 800 um a frame_clk trunk net still drove six leaf buffers and a flop
# 370 to 560 um from its driver, with 154 ps at the flop at typical (ECO check 3 of chip-signoff-03);
# the flow gives 400 um.
proc clock_long_nets {block far_um} {
  set engine [$block findInst u_core/u_engine]
  set box [$engine getBBox]
  set far [ord::microns_to_dbu $far_um]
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
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [[$iterm getInst] getLocation] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $far} {
        lappend loads $iterm
        incr sum_x $lx
        incr sum_y $ly
      }
    }
    if {[llength $loads] < 2} continue
    set cx [expr {$sum_x / [llength $loads]}]
    set cy [expr {$sum_y / [llength $loads]}]
    if {$cx > [$box xMin] && $cx < [$box xMax] && $cy > [$box yMin] && $cy < [$box yMax]} continue
    set name "clkfar_${added}"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    foreach load $loads {
      $load disconnect
      $load connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $cx $cy
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "long clock nets: $added buffers at far load groups"
}
