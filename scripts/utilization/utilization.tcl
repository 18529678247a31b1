# Core utilization and the outline rule: a square core, sized at the target utilization or by the pad ring

set check_name utilization
if {[catch {
  foreach name {UTIL_ODB UTIL_TARGET UTIL_GRID_UM UTIL_PADS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  set odb $::env(UTIL_ODB)
  set target $::env(UTIL_TARGET)
  set grid $::env(UTIL_GRID_UM)
  set pads_wanted $::env(UTIL_PADS)
  if {$pads_wanted ni {ring none}} {
    error "UTIL_PADS is '$pads_wanted', not ring or none"
  }
  if {![file readable $odb]} {
    error "cannot read $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$odb holds no block"
  }

  proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
  }

  set die [$block getDieArea]
  set core [$block getCoreArea]
  set core_width [um [$core dx]]
  set core_height [um [$core dy]]
  puts [format "die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" [um [$die dx]] [um [$die dy]] \
    $core_width $core_height [um [$core xMin]] [um [$core yMin]]]

  # Areas
  # Standard cells are every CORE class but fill and decap (CORE SPACER), taps and end caps. Tie
  # cells, antenna diodes and the clock tree count. Macros (BLOCK) count whole, pads and their
  # spacers, corners and bond pads (PAD, COVER) not at all.
  set cell_area 0.0
  set macro_area 0.0
  set counts {}
  set ring {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      dict incr counts "left out $type"
    } elseif {[string match CORE* $type]} {
      set cell_area [expr {$cell_area + $size}]
      dict incr counts "cell $type"
    } elseif {[string match BLOCK* $type]} {
      set macro_area [expr {$macro_area + $size}]
      dict incr counts "macro [$master getName]"
    } elseif {[string match PAD* $type] || [string match COVER* $type]} {
      lappend ring $inst
      dict incr counts "ring $type"
    } else {
      error "[$inst getName] is a [$master getName] of class $type, which the count does not place"
    }
  }
  dict for {kind count} $counts {
    puts "  $count $kind"
  }
  set placed [expr {$cell_area + $macro_area}]
  set utilization [expr {$placed / ($core_width * $core_height)}]
  set side_target [expr {sqrt($placed / $target)}]
  puts [format "cells %.0f um2, macros %.0f um2, utilization %.1f%%, core side at %.0f%%: %.2f um" \
    $cell_area $macro_area [expr {100 * $utilization}] [expr {100 * $target}] $side_target]

  set failures {}
  set figures [format "utilization %.1f%%, core %.2f x %.2f um, side at %.0f%% %.2f um" [expr {100 * $utilization}] \
    $core_width $core_height [expr {100 * $target}] $side_target]

  # Square
  if {abs($core_width - $core_height) > $grid} {
    lappend failures [format "core is %.2f x %.2f um, not square within %.2f um" $core_width $core_height $grid]
  }

  # Pad ring
  # The least die the pads allow has the longest side's pads abutted between two corners, with the
  # ring's own offset from the die edge. The core inside it keeps the present depth of the pads and
  # clearance to the core, so that figure takes the floorplan's clearance as given.
  set side_ring 0.0
  if {$pads_wanted eq "ring"} {
    set io {}
    set corner_size 0.0
    foreach inst $ring {
      set type [[$inst getMaster] getType]
      set box [$inst getBBox]
      set gaps [dict create \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
      set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
      if {$type in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
        set along [expr {$side in {south north} ? [$box getDX] : [$box getDY]}]
        set depth [expr {$side in {south north} ? [$box getDY] : [$box getDX]}]
        set inner [expr {[dict get $gaps $side] + $depth}]
        dict lappend io $side [list [um $along] [um [dict get $gaps $side]] [um $inner]]
      } elseif {[string match *Corner* [[$inst getMaster] getName]]} {
        set corner_size [expr {max($corner_size, [um [$box getDX]])}]
      }
    }
    if {[dict size $io] != 4} {
      error "pads found on [dict size $io] sides ([dict keys $io]), not four"
    }
    if {$corner_size == 0} {
      error "no corner cell found in the pad ring"
    }
    set longest 0.0
    set offset 1e9
    set inner_edge 0.0
    dict for {side pads} $io {
      set length [tcl::mathop::+ {*}[lmap pad $pads { lindex $pad 0 }]]
      set longest [expr {max($longest, $length)}]
      set offset [expr {min($offset, [tcl::mathfunc::min {*}[lmap pad $pads { lindex $pad 1 }]])}]
      set inner_edge [expr {max($inner_edge, [tcl::mathfunc::max {*}[lmap pad $pads { lindex $pad 2 }]])}]
      puts [format "  %s: %d pads, %.2f um of pads" $side [llength $pads] $length]
    }
    set clearance [tcl::mathfunc::min \
      [expr {[um [$core xMin]] - [um [$die xMin]] - $inner_edge}] [expr {[um [$core yMin]] - [um [$die yMin]] - $inner_edge}] \
      [expr {[um [$die xMax]] - [um [$core xMax]] - $inner_edge}] [expr {[um [$die yMax]] - [um [$core yMax]] - $inner_edge}]]
    set least_die [expr {$longest + 2 * $corner_size + 2 * $offset}]
    set side_ring [expr {$least_die - 2 * $inner_edge - 2 * $clearance}]
    puts [format "pad ring: corners %.2f um, pads %.2f to %.2f um from the die edge, core %.2f um inside the ring" \
      $corner_size $offset $inner_edge $clearance]
    puts [format "least die for the pads %.2f um (present %.2f um), core side inside it %.2f um" \
      $least_die [um [$die dx]] $side_ring]
    append figures [format ", side by the pad ring %.2f um" $side_ring]
    if {$clearance < 0} {
      lappend failures [format "core overlaps the pad ring by %.2f um" [expr {-$clearance}]]
    }
  }

  # Outline
  set side_needed [expr {max($side_target, $side_ring)}]
  set side [expr {max($core_width, $core_height)}]
  if {$side > $side_needed + $grid} {
    lappend failures [format "core side %.2f um is over %.2f um, the larger figure, by %.2f um (more than one %.2f um step)" \
      $side $side_needed [expr {$side - $side_needed}] $grid]
  }
  if {$side < $side_target} {
    puts [format "note: the core is %.2f um under the side at %.0f%% utilization" [expr {$side_target - $side}] [expr {100 * $target}]]
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "problem: $failure"
    }
    puts "FAIL $check_name [file tail $odb] $figures"
    exit 1
  }
  puts "PASS $check_name [file tail $odb] $figures"
} message]} {
  puts "FAIL $check_name: cannot run: $message"
  exit 1
}
exit 0
