# Holds the placed demmin_chip and its flow settings to the floorplan targets; exits 1 on a miss.
# Run through ORFS so that flow/demmin_chip/config.mk's settings are in the environment:
#   make -C $FLOW_HOME DESIGN_CONFIG=flow/demmin_chip/config.mk WORK_HOME=build/demmin_chip run \
#     RUN_SCRIPT=scripts/check_floorplan_chip.tcl CHECK_ODB=<placed odb>

# Targets
set target(pads) 91
set target(side_limit) 25
set target(side_counts) {north 25 east 25 south 24 west 17}
set target(channel_um) 60.0
set target(halo_um) 10.0
set target(soft_blockages) 6
set target(utilization_max_pct) 60.0
set target(signal_layers) {Metal2 Metal5}
set target(supply_layers) {Metal1 Metal5 TopMetal1 TopMetal2}
set target(tm2_wide_um) 5.0
set target(tm2_space_um) 5.0
set target(tm2_run_um) 50.0

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}
proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc setting {name} {
  if {![info exists ::env($name)]} {
    fail "setting $name is not in the environment"
    return ""
  }
  return $::env($name)
}

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2}]
set tolerance [ord::microns_to_dbu 0.01]

# Flow settings
if {[setting CHIP_MACRO_CHANNEL_UM] ne "" && $::env(CHIP_MACRO_CHANNEL_UM) < $target(channel_um)} {
  fail "CHIP_MACRO_CHANNEL_UM is $::env(CHIP_MACRO_CHANNEL_UM), below $target(channel_um)"
}
if {[setting CHIP_MACRO_HALO_UM] ne "" && $::env(CHIP_MACRO_HALO_UM) < $target(halo_um)} {
  fail "CHIP_MACRO_HALO_UM is $::env(CHIP_MACRO_HALO_UM), below $target(halo_um)"
}
if {[setting DONT_BUFFER_PORTS] ne "" && $::env(DONT_BUFFER_PORTS) != 1} {
  fail "DONT_BUFFER_PORTS must be 1: the ports are pad pins"
}
if {[lsearch -exact [setting DONT_USE_CELLS] sg13g2_IOPad*] < 0} {
  fail "DONT_USE_CELLS lacks sg13g2_IOPad*"
}
if {[setting MIN_ROUTING_LAYER] ne [lindex $target(signal_layers) 0] ||
    [setting MAX_ROUTING_LAYER] ne [lindex $target(signal_layers) 1]} {
  fail "signal layers are [setting MIN_ROUTING_LAYER]..[setting MAX_ROUTING_LAYER], not [join $target(signal_layers) ..]"
}
pass "flow settings read"

# Core outline
if {[$core dx] != [$core dy]} {
  fail "core is [um [$core dx]] x [um [$core dy]] um, not square"
} else {
  pass "core square, [um [$core dx]] um"
}

# Pads: count, sides, supplies
set die [$block getDieArea]
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pads $inst
  }
}
if {[llength $pads] != $target(pads)} {
  fail "[llength $pads] pads, expected $target(pads)"
}
foreach inst $pads {
  set box [$inst getBBox]
  if {[$box yMin] >= [$core yMax]} {
    set side north
    set position [$box xMin]
  } elseif {[$box yMax] <= [$core yMin]} {
    set side south
    set position [$box xMin]
  } elseif {[$box xMin] >= [$core xMax]} {
    set side east
    set position [$box yMin]
  } else {
    set side west
    set position [$box yMin]
  }
  lappend side_pads($side) [list $position [$inst getName] $inst]
}
foreach {side count} $target(side_counts) {
  set found [llength $side_pads($side)]
  if {$found != $count || $found > $target(side_limit)} {
    fail "$side side holds $found pads, expected $count (at most $target(side_limit))"
  }
  set ordered [lsort -integer -index 0 $side_pads($side)]
  set side_pads($side) $ordered
  foreach kind {vdd vss iovdd iovss} {
    if {[lsearch -index 1 $ordered u_pad_${kind}_$side] < 0} {
      fail "$side side has no u_pad_${kind}_$side"
    }
  }
  # supply pads stand apart from their neighbours, with an I/O filler between
  for {set i 1} {$i < [llength $ordered]} {incr i} {
    set lower [lindex $ordered [expr {$i - 1}] 2]
    set upper [lindex $ordered $i 2]
    set names "[$lower getName] [$upper getName]"
    if {![regexp {_(vdd|vss|iovdd|iovss)_} $names]} {
      continue
    }
    if {$side in {north south}} {
      set gap [expr {[[$upper getBBox] xMin] - [[$lower getBBox] xMax]}]
    } else {
      set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    }
    if {$gap < [ord::microns_to_dbu 1.0]} {
      fail "supply pad abuts its neighbour: $names"
    }
  }
}
pass "pad sides counted"

# core_clk in the middle of the south side, frame_clk at the south end of the west side
set south $side_pads(south)
set index [lsearch -index 1 $south u_pad_core_clk]
set middle [expr {([llength $south] - 1) / 2.0}]
if {$index < 0 || abs($index - $middle) > 1.0} {
  fail "u_pad_core_clk is pad $index of the south side, not in its middle"
}
if {[lindex $side_pads(west) 0 1] ne "u_pad_frame_clk"} {
  fail "the west side starts with [lindex $side_pads(west) 0 1], not u_pad_frame_clk"
}
pass "clock pads placed"

# Macros: roles, strips, orientation and pin side
proc pin_side {inst} {
  # side of the outline that the signal pins touch, after the instance's orientation
  set master [$inst getMaster]
  set x1 [$master getWidth]
  set y1 [$master getHeight]
  set x2 0
  set y2 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
      }
    }
  }
  if {$y2 <= [$master getHeight] / 10} {
    set local bottom
  } elseif {$y1 >= [$master getHeight] * 9 / 10} {
    set local top
  } elseif {$x2 <= [$master getWidth] / 10} {
    set local left
  } elseif {$x1 >= [$master getWidth] * 9 / 10} {
    set local right
  } else {
    return mixed
  }
  set turn {R0 {bottom south top north left west right east}
            R90 {bottom east top west left south right north}
            R180 {bottom north top south left east right west}
            R270 {bottom west top east left north right south}
            MX {bottom north top south left west right east}
            MY {bottom south top north left east right west}
            MXR90 {bottom west top east left south right north}
            MYR90 {bottom east top west left north right south}}
  return [dict get [dict get $turn [$inst getOrient]] $local]
}

set roles {
  bank0_hist {u_bank0[./]u_hist[./]} north
  bank0_head {u_bank0[./]u_head[./]} north
  bank1_hist {u_bank1[./]u_hist[./]} north
  bank1_head {u_bank1[./]u_head[./]} east
  bank2_hist {u_bank2[./]u_hist[./]} east
  bank2_head {u_bank2[./]u_head[./]} east
  in_buffer {u_in_buffer[./]} west
  out_buffer {u_out_buffer[./]} south
  directory {u_directory[./]} south
}
set facing {north south south north east west west east}
set srams {}
set engine ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    lappend srams $inst
  } elseif {$master eq "lzs_engine"} {
    set engine $inst
  }
}
if {[llength $srams] != 9} {
  fail "[llength $srams] two-port SRAMs, expected 9"
}
foreach {role pattern edge} $roles {
  set found {}
  foreach inst $srams {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "SRAM $role matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  set macro($role) $inst
  set box [$inst getBBox]
  set flush [dict get [list north [expr {abs([$box yMax] - [$core yMax])}] \
    south [expr {abs([$box yMin] - [$core yMin])}] east [expr {abs([$box xMax] - [$core xMax])}] \
    west [expr {abs([$box xMin] - [$core xMin])}]] $edge]
  if {$flush > $tolerance} {
    fail "$role is [um $flush] um off the core's $edge edge"
  }
  set pins [pin_side $inst]
  if {$pins ne [dict get $facing $edge]} {
    fail "$role on the $edge edge has its pins on its $pins side ([$inst getOrient]), not facing the centre"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$role is [$inst getPlacementStatus], not fixed"
  }
}
if {[info exists macro(directory)] && [info exists macro(out_buffer)] &&
    [[$macro(directory) getBBox] xMax] > [[$macro(out_buffer) getBBox] xMin]} {
  fail "directory is not west of the output buffer"
}
pass "SRAM strips, orientation and pin sides checked"

# Channels between macros, engine included
set macros $srams
if {$engine ne ""} {
  lappend macros $engine
}
set channel [ord::microns_to_dbu $target(channel_um)]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < $channel - $tolerance} {
      fail "[[lindex $macros $i] getName] and [[lindex $macros $j] getName] are [um [expr {max($gap_x, $gap_y)}]] um apart"
    }
  }
}
pass "macro channels of $target(channel_um) um"

# Channels kept free for the pad nets by soft blockages
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
if {$soft < $target(soft_blockages)} {
  fail "$soft soft blockages over the SRAM channels, expected $target(soft_blockages)"
}
pass "$soft soft blockages over the channels"

# Engine: just east of the centre, slot pins north and east, input west, output south
if {$engine eq ""} {
  fail "no lzs_engine instance"
} else {
  set box [$engine getBBox]
  if {([$box xMin] + [$box xMax]) / 2 <= $center_x || [$box xMin] > $center_x + $channel ||
      [$box yMin] > $center_y || [$box yMax] < $center_y} {
    fail "engine at ([um [$box xMin]], [um [$box yMin]]) is not just east of the core centre"
  }
  if {[$engine getOrient] ne "R0"} {
    fail "engine is turned to [$engine getOrient]"
  }
  set master [$engine getMaster]
  set wrong {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    switch -glob $name {
      hist_* - head_* { set allowed {north east} }
      in_* { set allowed {west} }
      out_* { set allowed {south} }
      default { continue }
    }
    set pin [$mterm getBBox]
    if {[$pin yMax] >= [$master getHeight] - $tolerance} {
      set edge north
    } elseif {[$pin yMin] <= $tolerance} {
      set edge south
    } elseif {[$pin xMax] >= [$master getWidth] - $tolerance} {
      set edge east
    } else {
      set edge west
    }
    if {$edge ni $allowed} {
      lappend wrong "$name ($edge)"
    }
  }
  if {[llength $wrong]} {
    fail "engine pins on the wrong edge: [lrange $wrong 0 7][expr {[llength $wrong] > 8 ? " ..." : ""}]"
  }
  pass "engine position and pin sides"
}

# Halos and utilization
set halo [ord::microns_to_dbu $target(halo_um)]
set cell_area 0.0
set macro_area 0.0
set in_halo {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    continue
  }
  if {![string match CORE* $type]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} {
    continue
  }
  set box [$inst getBBox]
  foreach macro_inst $macros {
    set keep [$macro_inst getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend in_halo [$inst getName]
      break
    }
  }
}
if {[llength $in_halo]} {
  fail "[llength $in_halo] cells inside a macro halo, e.g. [lrange $in_halo 0 4]"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / (double([$core dx]) * [$core dy])}]
if {$utilization > $target(utilization_max_pct)} {
  fail [format "core utilization %.1f%%, above %.1f%%" $utilization $target(utilization_max_pct)]
}
pass [format "core utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}]]

# Layers: signals on Metal2 to Metal5 (Metal1 inside cells), supplies on the grid's layers
set tech [ord::get_db_tech]
set top_signal [[$tech findLayer [lindex $target(signal_layers) 1]] getRoutingLevel]
set high_signal {}
set stray_supply {}
set tm2 {}
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ni $target(supply_layers)} {
          lappend stray_supply "[$net getName] $layer"
        }
        if {$layer eq "TopMetal2"} {
          lappend tm2 [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$net getName]]
        }
      }
    }
    continue
  }
  if {[llength [$net getSWires]]} {
    lappend high_signal "[$net getName] has special wires"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach {layer} [lsort -unique [lmap shape [$wire getShapes] {
      expr {[$shape isVia] ? "" : [[$shape getTechLayer] getName]}}]] {
      if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top_signal} {
        lappend high_signal "[$net getName] on $layer"
      }
    }
  }
}
if {[llength $high_signal]} {
  fail "signal wiring above [lindex $target(signal_layers) 1]: [lrange $high_signal 0 4]"
}
if {[llength $stray_supply]} {
  fail "supply wiring off the grid's layers: [lrange [lsort -unique $stray_supply] 0 4]"
}
pass "routing layers"

# TM2.bR: a TopMetal2 line wider than 5 um keeps 5 um from any line beside it over 50 um
set wide [ord::microns_to_dbu $target(tm2_wide_um)]
set space [ord::microns_to_dbu $target(tm2_space_um)]
set run [ord::microns_to_dbu $target(tm2_run_um)]
set tm2_misses 0
for {set i 0} {$i < [llength $tm2]} {incr i} {
  lassign [lindex $tm2 $i] ax1 ay1 ax2 ay2 anet
  set a_width [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
  for {set j [expr {$i + 1}]} {$j < [llength $tm2]} {incr j} {
    lassign [lindex $tm2 $j] bx1 by1 bx2 by2 bnet
    if {max($a_width, min($bx2 - $bx1, $by2 - $by1)) <= $wide} {
      continue
    }
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    # side by side in y, running along x; or side by side in x, running along y
    if {$gap_y > 0 && $gap_x < 0} {
      set gap $gap_y
      set overlap [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    } elseif {$gap_x > 0 && $gap_y < 0} {
      set gap $gap_x
      set overlap [expr {min($ay2, $by2) - max($ay1, $by1)}]
    } else {
      continue
    }
    if {$gap < $space && $overlap > $run} {
      incr tm2_misses
      if {$tm2_misses <= 5} {
        fail [format "TM2.bR: %s and %s TopMetal2 lines %.2f um apart over %.1f um near (%.1f, %.1f)" \
          $anet $bnet [um $gap] [um $overlap] [um $ax1] [um $ay1]]
      }
    }
  }
}
if {$tm2_misses > 5} {
  fail "TM2.bR: $tm2_misses pairs in all"
}
pass "TM2.bR over [llength $tm2] TopMetal2 shapes"

if {[llength $failures]} {
  puts "check_floorplan_chip: [llength $failures] failures"
  exit 1
}
puts "check_floorplan_chip: all targets met"
