# Floorplan and scan targets of a placed database, with a FAIL line and exit status 1 for each miss

# CHECK_SETTINGS carries the flow's own settings as name and value pairs, and CHECK_SCAN_CHAINS
# replaces the chain count of the targets.
source $::env(CHECK_CONFIG)
if {[info exists ::env(CHECK_SCAN_CHAINS)]} {
  set target(scan_chains) $::env(CHECK_SCAN_CHAINS)
}
array set setting [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : {}}]

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc layer_index {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  return [$layer getRoutingLevel]
}

set die [$block getDieArea]
set core [$block getCoreArea]
puts "check die [um [$die dx]] x [um [$die dy]] um, core [um [$core dx]] x [um [$core dy]] um"

# Utilization
# Standard cells and macros over the core, fill and taps aside, as placed after scan and port buffering
set cell_area 0.0
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
  if {![$master isBlock] && ([$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
                             [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax])} {
    incr outside
  }
}
set utilization [expr {100.0 * $cell_area / ([um [$core dx]] * [um [$core dy]])}]
lassign $target(utilization) low high
check utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core, target %s to %s%%" $utilization $low $high]

# Keep-outs
# The core margin stays free of cells, and no cell enters a macro's halo.
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
               [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set margin [um [tcl::mathfunc::min {*}$margins]]
check core_margin [expr {$margin >= $target(core_margin_um) - 0.01}] \
  "smallest die-to-core margin $margin um, target $target(core_margin_um) um"
check cells_in_core [expr {$outside == 0}] "$outside cells outside the core"

set halo [ord::microns_to_dbu $target(macro_halo_um)]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set cell [$inst getBBox]
    if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
      incr intruders
    }
  }
}
check macro_halos [expr {$intruders == 0}] \
  "[llength $macros] macros, $intruders cells inside a halo of $target(macro_halo_um) um"

# Macro orientation
set wrong {}
foreach macro $macros {
  if {[$macro getOrient] ni $target(macro_orientations)} {
    lappend wrong "[$macro getName] [$macro getOrient]"
  }
}
check macro_orientation [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? [join $wrong ", "] : "[llength $macros] macros in $target(macro_orientations)"}]
if {[info exists target(macro_count)]} {
  check macro_count [expr {[llength $macros] == $target(macro_count)}] \
    "[llength $macros] macros, target $target(macro_count)"
}

# Pin sides and layers
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  set sides {}
  if {[$box xMin] <= [$die xMin]} { lappend sides left }
  if {[$box xMax] >= [$die xMax]} { lappend sides right }
  if {[$box yMin] <= [$die yMin]} { lappend sides bottom }
  if {[$box yMax] >= [$die yMax]} { lappend sides top }
  return $sides
}

set misplaced {}
set unplaced {}
set wrong_layer {}
set matched 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach {pattern expected} $target(pin_sides) {
    if {[string match $pattern $name]} {
      set side $expected
      break
    }
  }
  if {$side eq ""} {
    lappend misplaced "$name has no target side"
    continue
  }
  incr matched
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  if {$side ni [pin_side $bterm]} {
    lappend misplaced "$name on [pin_side $bterm], target $side"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $target(signal_layers)} {
        lappend wrong_layer "$name on $layer"
      }
    }
  }
}
check pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] signal pins unplaced [lrange $unplaced 0 4]"
check pin_sides [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] "; "] : "$matched signal pins on their target sides"}]
check pin_layers [expr {[llength $wrong_layer] == 0}] \
  [expr {[llength $wrong_layer] ? [join [lrange $wrong_layer 0 9] "; "] : "signal pins on $target(signal_layers)"}]

# Routing layers of the flow's own settings
set min_signal [tcl::mathfunc::min {*}[lmap layer $target(signal_layers) {layer_index $layer}]]
set max_signal [tcl::mathfunc::max {*}[lmap layer $target(signal_layers) {layer_index $layer}]]
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {[info exists setting($name)]} {
    set level [layer_index $setting($name)]
    check [string tolower $name] [expr {$level >= $min_signal && $level <= $max_signal}] \
      "$setting($name), signals on $target(signal_layers)"
  } else {
    check [string tolower $name] 0 "the flow's setting was not given"
  }
}

# Supply grid layers and pins
# Rails and straps only
set grid_layers {}
set supply_pin_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Via stacks and their fill patches are no part of the grid's own layers.
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $grid_layers} {
        lappend grid_layers $layer
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $supply_pin_layers} {
          lappend supply_pin_layers $layer
        }
      }
    }
  }
}
set stray [lmap layer $grid_layers {expr {$layer in $target(grid_layers) ? [continue] : $layer}}]
check grid_layers [expr {[llength $grid_layers] && [llength $stray] == 0}] \
  "supply wires on [lsort $grid_layers], allowed $target(grid_layers)"
set stray [lmap layer $supply_pin_layers {expr {$layer in $target(supply_pin_layers) ? [continue] : $layer}}]
check supply_pins [expr {[llength $supply_pin_layers] && [llength $stray] == 0}] \
  "supply pins on [lsort $supply_pin_layers], target $target(supply_pin_layers)"

# Scan chains
# Each chain is traced from its input port through buffers, scan flops and lockup latches to its output port.
proc loads_through_buffers {net port_pattern} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getId]]} continue
    dict set seen [$current getId] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match $port_pattern [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        set next [[$inst findITerm X] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      } elseif {$pin eq "SCD" || ($pin eq "D" && [regexp {^sg13g2_dll} $master])} {
        lappend found [list cell $inst]
      }
    }
  }
  return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_sdf} [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}

set lengths {}
set chain_problems {}
set lockups 0
for {set chain 0} {[$block findBTerm "$target(scan_in)\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "$target(scan_in)\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [dict size $scan_flops] + 1} {
    set loads [loads_through_buffers $net "$target(scan_out)\\\[*"]
    if {[llength $loads] != 1} {
      lappend chain_problems "chain $chain forks or stops after $length cells ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "$target(scan_out)\[$chain\]"} {
        lappend chain_problems "chain $chain ends on $object"
      }
      set ended 1
      break
    }
    if {[regexp {^sg13g2_dll} [[$object getMaster] getName]]} {
      incr lockups
    } else {
      set name [$object getName]
      if {![dict exists $scan_flops $name]} {
        lappend chain_problems "chain $chain passes $name, which is no scan flop"
        break
      }
      if {[dict get $scan_flops $name]} {
        lappend chain_problems "chain $chain passes $name a second time"
        break
      }
      dict set scan_flops $name 1
      incr length
      set last $name
    }
    set net [[$object findITerm Q] getNet]
  }
  if {!$ended && ![llength $chain_problems]} {
    lappend chain_problems "chain $chain does not reach $target(scan_out)\[$chain\]"
  }
  if {$last ne "" && [regexp $target(first_stage_pattern) $last]} {
    lappend chain_problems "chain $chain ends on a synchronizer's first stage $last"
  }
  lappend lengths $length
}
set chains [llength $lengths]
set left_out [llength [lmap {name used} $scan_flops {expr {$used ? [continue] : $name}}]]
puts "check scan chain lengths: $lengths, lockup latches $lockups"
check scan_chains [expr {$chains == $target(scan_chains)}] "$chains chains, target $target(scan_chains)"
check scan_traced [expr {[llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? [join [lrange $chain_problems 0 4] "; "] : "every chain runs from its input to its output"}]
check scan_coverage [expr {$left_out == 0 && [dict size $scan_flops] > 0}] \
  "$left_out of [dict size $scan_flops] scan flops on no chain"
if {$chains} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check scan_balance [expr {$spread <= $target(scan_balance)}] \
    "longest minus shortest chain $spread flops, target $target(scan_balance) at most"
}

if {$failures} {
  puts "check_floorplan: $failures targets missed"
  exit 1
}
puts "check_floorplan: all targets met"
