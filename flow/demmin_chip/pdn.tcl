# Core power grid: TopMetal1 and TopMetal2 ring fed by the four core supply pairs, Metal1 rails,
# TopMetal1 vertical and TopMetal2 horizontal straps, Metal5 straps over the SRAMs

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Strap pitch, shared by TopMetal1 and the Metal5 straps over the east and west SRAMs
set strap_pitch 40.0
set tm1_width 4.0
set tm1_offset 10.0
set tm2_width 5.0
set tm2_offset 12.0

# Core grid
# The ring is 15 um wide on TopMetal2, so its neighbours keep 5 um from it (TM2.bR); the straps are
# 5 um wide at most and 15 um apart.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {15.0 15.0} -spacings {5.0 5.0} \
  -core_offsets {2.0 2.0} -starts_with GROUND
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $strap_pitch -offset $tm1_offset \
  -spacing [expr {$strap_pitch / 2.0 - $tm1_width}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $strap_pitch -offset $tm2_offset \
  -spacing [expr {$strap_pitch / 2.0 - $tm2_width}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engine: its supply pins are TopMetal1 straps, joined from TopMetal2 by vias only
define_pdn_grid -macro -name engine -cells lzs_engine -grid_over_pg_pins -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid engine -layers {TopMetal1 TopMetal2}

# North and south SRAMs: their Metal4 supply pins run north-south, so horizontal Metal5 straps cross
# them and rise to TopMetal1
define_pdn_grid -macro -name sram_rows -cells {RM_IHPSG13_2P_*} -orient {R0 MX R180 MY} -grid_over_boundary
add_pdn_stripe -grid sram_rows -layer Metal5 -width 4.0 -pitch 20.0 -offset 4.0 -spacing 6.0
add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}

pdngen

# Supply pads
# Every pad carries the core rails by abutment, but the ring is joined only at the core supply
# pads. VSS is the inner ring line and joins the pad's outer rail (TopMetal1). VDD is the outer line
# and joins the pad's TopMetal2 pin, passing over the VSS rail. Vias are added with the second pass.
proc master_box_in_die {inst box} {
  set orient [$inst getOrient]
  set transformed {}
  foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    0 0 [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] {
    switch $orient {
      R0 { lappend transformed $x $y }
      R90 { lappend transformed [expr {-$y}] $x }
      R180 { lappend transformed [expr {-$x}] [expr {-$y}] }
      R270 { lappend transformed $y [expr {-$x}] }
      MY { lappend transformed [expr {-$x}] $y }
      MX { lappend transformed $x [expr {-$y}] }
      MXR90 { lappend transformed $y $x }
      MYR90 { lappend transformed [expr {-$y}] [expr {-$x}] }
    }
  }
  lassign $transformed x1 y1 x2 y2 ox1 oy1 ox2 oy2
  set outline [$inst getBBox]
  set dx [expr {[$outline xMin] - min($ox1, $ox2)}]
  set dy [expr {[$outline yMin] - min($oy1, $oy2)}]
  return [list [expr {min($x1, $x2) + $dx}] [expr {min($y1, $y2) + $dy}] \
    [expr {max($x1, $x2) + $dx}] [expr {max($y1, $y2) + $dy}]]
}

proc pin_box {inst pin layer} {
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set found [master_box_in_die $inst $box]
        # the rail facing the core, not the bond pad side
        if {[$box yMin] > [[$inst getMaster] getHeight] / 2} {
          return $found
        }
      }
    }
  }
  error "no $layer shape of $pin on [$inst getName]"
}

proc ring_line {net layer side} {
  set core [[ord::get_db_block] getCoreArea]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      switch $side {
        north { set here [expr {[$box yMin] > [$core yMax]}] }
        south { set here [expr {[$box yMax] < [$core yMin]}] }
        east { set here [expr {[$box xMin] > [$core xMax]}] }
        west { set here [expr {[$box xMax] < [$core xMin]}] }
      }
      if {$here} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  error "no $layer ring line of $net on the $side side"
}

# The pieces of a pad strap that keep 5 um from the other net's shapes on the same layer. The core
# straps run out to the ring, so on the north side a VSS strap on TopMetal1 would otherwise cross the
# end of a VDD TopMetal1 strap (a short found by the first sign-off of the routed chip).
proc clear_of_other_net {box other layer side} {
  lassign $box x1 y1 x2 y2
  set gap [ord::microns_to_dbu 5.0]
  set along_x [expr {$side in {north south}}]
  set free [list [expr {$along_x ? [list $x1 $x2] : [list $y1 $y2]}]]
  foreach wire [[[ord::get_db_block] findNet $other] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$shape xMax] + $gap <= $x1 || [$shape xMin] - $gap >= $x2 || [$shape yMax] + $gap <= $y1 ||
          [$shape yMin] - $gap >= $y2} {
        continue
      }
      set low [expr {($along_x ? [$shape xMin] : [$shape yMin]) - $gap}]
      set high [expr {($along_x ? [$shape xMax] : [$shape yMax]) + $gap}]
      set next {}
      foreach interval $free {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
          lappend next $interval
          continue
        }
        if {$low > $a} {
          lappend next [list $a $low]
        }
        if {$high < $b} {
          lappend next [list $high $b]
        }
      }
      set free $next
    }
  }
  set pieces {}
  foreach interval $free {
    lassign $interval a b
    if {$b - $a < [ord::microns_to_dbu 2.0]} {
      continue
    }
    lappend pieces [expr {$along_x ? [list $a $y1 $b $y2] : [list $x1 $a $x2 $b]}]
  }
  if {![llength $pieces]} {
    error "no room for a $layer pad strap clear of $other on the $side side"
  }
  return $pieces
}

# A piece that ends just short of a core strap of its own net would leave a gap under the spacing rule
# (TM1.b found 1.12 um in run chip-signoff-02), so such an end is drawn on to join that strap.
proc join_own_net {piece net layer side} {
  lassign $piece x1 y1 x2 y2
  set gap [ord::microns_to_dbu 5.0]
  set along_x [expr {$side in {north south}}]
  foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {$along_x} {
        if {[$shape yMax] <= $y1 || [$shape yMin] >= $y2} continue
        if {[$shape xMax] < $x1 && [$shape xMax] + $gap > $x1} { set x1 [$shape xMin] }
        if {[$shape xMin] > $x2 && [$shape xMin] - $gap < $x2} { set x2 [$shape xMax] }
      } else {
        if {[$shape xMax] <= $x1 || [$shape xMin] >= $x2} continue
        if {[$shape yMax] < $y1 && [$shape yMax] + $gap > $y1} { set y1 [$shape yMin] }
        if {[$shape yMin] > $y2 && [$shape yMin] - $gap < $y2} { set y2 [$shape yMax] }
      }
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# A top metal shape wider than 30 um in both directions needs slits (Slt.c.TM1, Slt.c.TM2), and a VDD pad
# strap is as wide as the pad's pin (65 um). With CHIP_PAD_STRAP_FINGER_UM set, such a strap is drawn as
# fingers of at most that width, 5 um apart, so that TM2.bR holds between them too. Narrower pieces stay
# whole, since a gap beside a core strap of their own net would leave a notch under the spacing rule.
proc fingers {piece side width} {
  lassign $piece x1 y1 x2 y2
  set along_x [expr {$side in {north south}}]
  set low [expr {$along_x ? $x1 : $y1}]
  set high [expr {$along_x ? $x2 : $y2}]
  if {$width <= 0 || $high - $low <= [ord::microns_to_dbu 30.0]} {
    return [list $piece]
  }
  set gap [ord::microns_to_dbu 5.0]
  set count [expr {int(ceil(double($high - $low + $gap) / ([ord::microns_to_dbu $width] + $gap)))}]
  set step [expr {($high - $low + $gap) / $count}]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set result {}
  for {set i 0} {$i < $count} {incr i} {
    set a [expr {$low + $i * $step}]
    set b [expr {$i == $count - 1 ? $high : $a + $step - $gap}]
    set a [expr {$a / $grid * $grid}]
    set b [expr {$b / $grid * $grid}]
    lappend result [expr {$along_x ? [list $a $y1 $b $y2] : [list $x1 $a $x2 $b]}]
  }
  return $result
}

foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net VDD; set pin vdd; set pin_layer TopMetal2 }
    sg13g2_IOPadVss { set net VSS; set pin vss; set pin_layer TopMetal1 }
    default { continue }
  }
  set outline [$inst getBBox]
  if {[$outline yMin] > [$core yMax]} {
    set side north
  } elseif {[$outline yMax] < [$core yMin]} {
    set side south
  } elseif {[$outline xMin] > [$core xMax]} {
    set side east
  } else {
    set side west
  }
  set ring_layer [expr {$side in {north south} ? "TopMetal2" : "TopMetal1"}]
  set strap_layer [expr {$net eq "VDD" || $side in {east west} ? "TopMetal2" : "TopMetal1"}]
  lassign [pin_box $inst $pin $pin_layer] px1 py1 px2 py2
  lassign [ring_line $net $ring_layer $side] rx1 ry1 rx2 ry2
  set inset [ord::microns_to_dbu 5.0]
  switch $side {
    north { set box [list [expr {max($px1, [$outline xMin] + $inset)}] $ry1 [expr {min($px2, [$outline xMax] - $inset)}] $py2] }
    south { set box [list [expr {max($px1, [$outline xMin] + $inset)}] $py1 [expr {min($px2, [$outline xMax] - $inset)}] $ry2] }
    east { set box [list $rx1 [expr {max($py1, [$outline yMin] + $inset)}] $px2 [expr {min($py2, [$outline yMax] - $inset)}]] }
    west { set box [list $px1 [expr {max($py1, [$outline yMin] + $inset)}] $rx2 [expr {min($py2, [$outline yMax] - $inset)}]] }
  }
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  foreach piece [clear_of_other_net $box [expr {$net eq "VDD" ? "VSS" : "VDD"}] $strap_layer $side] {
    set piece [join_own_net $piece $net $strap_layer $side]
    foreach finger [fingers $piece $side $::env(CHIP_PAD_STRAP_FINGER_UM)] {
      odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $strap_layer] {*}$finger STRIPE
      puts "pad strap $net $side [$inst getName] $strap_layer [lmap value $finger {ord::dbu_to_microns $value}]"
    }
  }
}

# East and west SRAMs are turned a quarter, so their Metal4 pins run east-west. pdngen lays straps
# only in a layer's preferred direction, so Metal5 is declared vertical for a second pass and set back
# after it. Those straps sit under the TopMetal1 straps of their own net, at the same pitch, and join
# them along their length.
pdngen -reset
set metal5 [[ord::get_db_tech] findLayer Metal5]
$metal5 setDirection VERTICAL

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
add_pdn_connect -grid existing -layers {TopMetal1 TopMetal2}
foreach orient {R90 R270} {
  set lefts {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] && [$inst getOrient] eq $orient} {
      lappend lefts [ord::dbu_to_microns [[$inst getBBox] xMin]]
    }
  }
  if {![llength $lefts]} {
    continue
  }
  if {[llength [lsort -unique -real $lefts]] != 1} {
    error "$orient SRAMs do not share one column: $lefts"
  }
  set offset [expr {fmod($tm1_offset - ([lindex $lefts 0] - $core_left), $strap_pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $strap_pitch}]
  }
  define_pdn_grid -macro -name sram_$orient -cells {RM_IHPSG13_2P_*} -orient $orient -grid_over_boundary
  add_pdn_stripe -grid sram_$orient -layer Metal5 -width $tm1_width -pitch $strap_pitch -offset $offset \
    -spacing [expr {$strap_pitch / 2.0 - $tm1_width}]
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}

pdngen
$metal5 setDirection HORIZONTAL

# The VDD pads and the bond pads carry their own TopVia2 between TopMetal1 and TopMetal2, and pdngen
# puts its own arrays over them where a strap crosses, which breaks TV2.a and TV2.b. With
# CHIP_CLEAR_PAD_VIAS set, those arrays are removed. The straps join those cells on TopMetal2.
if {$::env(CHIP_CLEAR_PAD_VIAS)} {
  set covered {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_IOPadVdd" || [string match bondpad* [[$inst getMaster] getName]]} {
      lappend covered [$inst getBBox]
    }
  }
  set removed 0
  foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
      foreach shape [$wire getWires] {
        if {![$shape isVia]} {
          continue
        }
        set via [expr {[$shape getBlockVia] ne "NULL" ? [$shape getBlockVia] : [$shape getTechVia]}]
        if {[[$via getTopLayer] getName] ne "TopMetal2"} {
          continue
        }
        foreach outline $covered {
          if {[$shape xMax] > [$outline xMin] && [$shape xMin] < [$outline xMax] &&
              [$shape yMax] > [$outline yMin] && [$shape yMin] < [$outline yMax]} {
            odb::dbSBox_destroy $shape
            incr removed
            break
          }
        }
      }
    }
  }
  puts "pad vias removed: $removed"
}

# The flow runs pdngen once more after this script, which must then find only finished shapes
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name existing -existing
