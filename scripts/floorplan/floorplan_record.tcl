# Floorplan record of the routed top and its hardened engine, written as reStructuredText

proc stop {message} {
  puts "FAIL floorplan-record: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

proc um {dbu} {
  return [format %.2f [expr {$dbu / double($::dbu_per_um)}]]
}

proc box_text {box} {
  return "([um [lindex $box 0]], [um [lindex $box 1]]) to ([um [lindex $box 2]], [um [lindex $box 3]])"
}

proc bounds {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Inputs
set odb [setting FLOORPLAN_ODB]
set engine_odb [setting FLOORPLAN_ENGINE_ODB]
set run [setting FLOORPLAN_RUN]
set out [setting FLOORPLAN_OUT]
foreach file [list $odb $engine_odb] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set engine_db [odb::dbDatabase_create]
odb::read_db $engine_db $engine_odb
set engine_block [[$engine_db getChip] getBlock]
set engine_master [$engine_block getName]
if {[[$engine_db getTech] getDbUnitsPerMicron] != $dbu_per_um} {
  stop "the engine database has [[$engine_db getTech] getDbUnitsPerMicron] units per um, the top $dbu_per_um"
}

# Die and core
proc outline_rows {block} {
  set die [bounds [$block getDieArea]]
  set core [bounds [$block getCoreArea]]
  lassign $die dx0 dy0 dx1 dy1
  lassign $core cx0 cy0 cx1 cy1
  if {$cx1 <= $cx0 || $cy1 <= $cy0} {
    stop "[$block getName] has no core area"
  }
  set rows [$block getRows]
  if {[llength $rows] == 0} {
    stop "[$block getName] has no rows"
  }
  set sites [dict create]
  set row_area 0
  foreach row $rows {
    set site [$row getSite]
    dict incr sites "[$site getName] ([um [$site getWidth]] x [um [$site getHeight]] um)"
    set box [$row getBBox]
    incr row_area [expr {[$box dx] * [$box dy]}]
  }
  set pad_heights [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
      dict lappend pad_heights [um [$master getHeight]] [$master getName]
    }
  }
  set ring "no pads"
  if {[dict size $pad_heights]} {
    set ring [join [lmap height [dict keys $pad_heights] {
      format "%s um (%s)" $height [join [lsort -unique [dict get $pad_heights $height]] ", "]
    }] "; "]
  }
  return [list \
    "[um [expr {$dx1 - $dx0}]] x [um [expr {$dy1 - $dy0}]] um" \
    "[box_text $core], [um [expr {$cx1 - $cx0}]] x [um [expr {$cy1 - $cy0}]] um" \
    "west [um [expr {$cx0 - $dx0}]], south [um [expr {$cy0 - $dy0}]], east [um [expr {$dx1 - $cx1}]],\
      north [um [expr {$dy1 - $cy1}]] um" \
    $ring \
    [llength $rows] \
    [join [dict keys $sites] ", "] \
    [format "%.3f mm2" [expr {$row_area / double($::dbu_per_um) ** 2 / 1e6}]]]
}
set top_outline [outline_rows $block]
set engine_outline [outline_rows $engine_block]
if {[lindex $top_outline 3] eq "no pads"} {
  fail "the top has no pad cells"
}
set outline_table {}
foreach item {Die "Core box" "Core to die" "Pad ring depth (pad cell height)" Rows Site "Row area"} \
  top $top_outline engine $engine_outline {
  lappend outline_table [list $item $top $engine]
}

# Macros
# A pin faces the edge of the placed outline nearest its centre, and a macro's pin edge is the
# edge that most of its signal pins face.
set core [bounds [$block getCoreArea]]
set macros {}
set srams {}
set engine_inst ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  set name [$inst getName]
  if {[string match RM_IHPSG13_2P_* [$master getName]]} {
    lappend srams $name
  } elseif {[$master getName] eq $engine_master} {
    if {$engine_inst ne ""} {
      fail "two instances of $engine_master: [$engine_inst getName] and $name"
    }
    set engine_inst $inst
  } else {
    fail "$name: block [$master getName] is neither an SRAM nor $engine_master"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
    continue
  }
  lappend macros $name
  set box [bounds [$inst getBBox]]
  set macro_box($name) $box
  set macro_inst($name) $inst
  set macro_halo($name) $box
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign $box x0 y0 x1 y1
    set macro_halo($name) [list [expr {$x0 - [$halo xMin]}] [expr {$y0 - [$halo yMin]}] \
      [expr {$x1 + [$halo xMax]}] [expr {$y1 + [$halo yMax]}]]
  }

  set sides [dict create north {} east {} south {} west {}]
  lassign $box x0 y0 x1 y1
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[llength [$mterm getMPins]] == 0} {
      fail "$name/[$mterm getName] has no pin shape"
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list [list north [expr {$y1 - $y}]] [list east [expr {$x1 - $x}]] \
      [list south [expr {$y - $y0}]] [list west [expr {$x - $x0}]]]
    set side [lindex [lsort -integer -index 1 $distances] 0 0]
    dict lappend sides $side [list [$mterm getName] [$mterm getIoType]]
  }
  set counts [lmap side {north east south west} {list $side [llength [dict get $sides $side]]}]
  set macro_pins($name) $sides
  set macro_edge($name) [lindex [lsort -integer -decreasing -index 1 $counts] 0]
  if {[lindex $macro_edge($name) 1] == 0} {
    fail "$name has no signal pins"
  }
}
set sram_count [setting FLOORPLAN_SRAM_COUNT]
if {[llength $srams] != $sram_count} {
  fail "[llength $srams] SRAMs (RM_IHPSG13_2P_*) in the top, expected $sram_count"
}
if {$engine_inst eq ""} {
  stop "no instance of $engine_master in the top"
}

# Gaps and channels
# Boxes apart on both axes are the diagonal distance apart, and a negative gap is an overlap.
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set gx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
  set gy [expr {max($by0 - $ay1, $ay0 - $by1)}]
  if {$gx > 0 && $gy > 0} {
    return [expr {round(hypot($gx, $gy))}]
  }
  return [expr {max($gx, $gy)}]
}

set closest_pair {}
foreach name $macros {
  set nearest($name) {}
  foreach other $macros {
    if {$other eq $name} continue
    set distance [gap $macro_box($name) $macro_box($other)]
    if {$distance < 0 && [string compare $name $other] < 0} {
      fail "$name overlaps $other"
    }
    if {$nearest($name) eq {} || $distance < [lindex $nearest($name) 1]} {
      set nearest($name) [list $other $distance]
    }
  }
  if {$closest_pair eq {} || [lindex $nearest($name) 1] < [lindex $closest_pair 2]} {
    set closest_pair [list $name {*}$nearest($name)]
  }
  lassign $macro_box($name) x0 y0 x1 y1
  lassign $core cx0 cy0 cx1 cy1
  set edges [lsort -integer -index 1 [list [list west [expr {$x0 - $cx0}]] [list south [expr {$y0 - $cy0}]] \
    [list east [expr {$cx1 - $x1}]] [list north [expr {$cy1 - $y1}]]]]
  set core_gap($name) [lindex $edges 0]
  if {[lindex $edges 0 1] < 0} {
    fail "$name lies [um [expr {-[lindex $edges 0 1]}]] um outside the core on the [lindex $edges 0 0]"
  }
}

set macro_table {}
set halos {}
foreach name [lsort $macros] {
  set inst $macro_inst($name)
  lassign $macro_box($name) x0 y0 x1 y1
  lassign $macro_edge($name) edge count
  set total [llength [concat {*}[dict values $macro_pins($name)]]]
  lassign $nearest($name) other distance
  lappend macro_table [list "``$name``" [[$inst getMaster] getName] [um $x0] [um $y0] \
    "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]" [$inst getOrient] "$edge ($count of $total)" \
    "[um $distance] (``$other``)" "[um [lindex $core_gap($name) 1]] ([lindex $core_gap($name) 0])"]
  if {$macro_halo($name) ne $macro_box($name)} {
    lappend halos $name
  }
}

# Blockages
proc blockage_rows {block title} {
  set rows {}
  foreach blockage [$block getBlockages] {
    set box [bounds [$blockage getBBox]]
    set kind [expr {[$blockage isSoft] ? "soft placement" : "hard placement"}]
    set notes ""
    if {[$blockage getMaxDensity] > 0} {
      set notes "max density [format %.0f [$blockage getMaxDensity]]%"
    }
    if {[$blockage getInstance] ne "NULL"} {
      set notes [join [concat $notes [list "of [[$blockage getInstance] getName]"]] ", "]
    }
    set touching {}
    foreach name $::macros {
      if {[gap $box $::macro_box($name)] == 0} {
        lappend touching "``$name``"
      }
    }
    if {$title eq "top" && [llength $touching]} {
      set notes [join [concat $notes [list "between [join $touching { and }]"]] ", "]
    }
    lassign $box x0 y0 x1 y1
    lappend rows [list $title $kind [box_text $box] "[um [expr {$x1 - $x0}]] x [um [expr {$y1 - $y0}]]" $notes]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set notes [[$box getTechLayer] getName]
    if {[$obstruction getInstance] ne "NULL"} {
      append notes ", of [[$obstruction getInstance] getName]"
    }
    lappend rows [list $title obstruction [box_text [bounds $box]] "[um [$box getDX]] x [um [$box getDY]]" $notes]
  }
  return $rows
}
set blockage_table [concat [blockage_rows $block top] [blockage_rows $engine_block $engine_master]]

# Engine pins
set engine_name [$engine_inst getName]
set engine_pin_table {}
set engine_clock_pins {}
foreach side {north east south west} {
  set counts [dict create INPUT 0 OUTPUT 0 INOUT 0]
  foreach pin [dict get $macro_pins($engine_name) $side] {
    lassign $pin pin_name direction
    dict incr counts $direction
    if {[[[$engine_inst getMaster] findMTerm $pin_name] getSigType] eq "CLOCK"} {
      lappend engine_clock_pins "``$pin_name`` ($side)"
    }
  }
  lappend engine_pin_table [list [string totitle $side] {*}[dict values $counts] \
    [tcl::mathop::+ {*}[dict values $counts]]]
}

# Power grid
# Straps of one net on one layer are counted by their centre lines, and the pitch is the most
# frequent step between neighbouring centre lines. A ring shape, or a shape wholly outside the core
# (pad connections and the via landings under the ring), goes to the ring table.
proc grid_rows {block} {
  lassign [bounds [$block getCoreArea]] cx0 cy0 cx1 cy1
  set groups [dict create]
  set ring [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || ![$net isSpecial]} {
      fail "[$block getName]: no special net $net_name"
      continue
    }
    set shapes 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        incr shapes
        lassign [bounds $wire] x0 y0 x1 y1
        set layer [$wire getTechLayer]
        if {[$wire getDX] >= [$wire getDY]} {
          set direction horizontal
          set centre [expr {($y0 + $y1) / 2}]
          set width [$wire getDY]
        } else {
          set direction vertical
          set centre [expr {($x0 + $x1) / 2}]
          set width [$wire getDX]
        }
        set key [list $net_name [$layer getRoutingLevel] [$layer getName] [$wire getWireShapeType] $direction]
        set outside [expr {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1}]
        if {[lindex $key 3] eq "RING" || $outside} {
          if {$direction eq "horizontal"} {
            set beyond [expr {max($cy0 - $centre, $centre - $cy1)}]
          } else {
            set beyond [expr {max($cx0 - $centre, $centre - $cx1)}]
          }
          set side [lindex [lsort -integer -decreasing -index 1 [list [list west [expr {$cx0 - $x1}]] \
            [list south [expr {$cy0 - $y1}]] [list east [expr {$x0 - $cx1}]] [list north [expr {$y0 - $cy1}]]]] 0 0]
          dict lappend ring $key [list $centre $width $beyond $side]
        } else {
          dict lappend groups $key [list $centre $width]
        }
      }
    }
    if {$shapes == 0} {
      fail "[$block getName]: special net $net_name has no wires"
    }
  }

  set rows {}
  foreach key [lsort -index 1 -integer [lsort -index 0 [lsort -index 3 [dict keys $groups]]]] {
    lassign $key net_name level layer shape direction
    set shapes [dict get $groups $key]
    set widths [lsort -real -unique [lmap item $shapes {um [lindex $item 1]}]]
    set centres [lsort -integer -unique [lmap item $shapes {lindex $item 0}]]
    set steps [dict create]
    set largest 0
    for {set i 1} {$i < [llength $centres]} {incr i} {
      set step [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
      dict incr steps $step
      set largest [expr {max($largest, $step)}]
    }
    set pitch ""
    set gap_text ""
    if {[dict size $steps]} {
      set pitch [um [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]]
      if {$largest > [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]} {
        set gap_text [um $largest]
      }
    }
    lappend rows [list $net_name $layer [string tolower $shape] $direction [join $widths ", "] \
      [llength $centres] [llength $shapes] $pitch $gap_text]
  }

  set ring_rows {}
  foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $ring]]] {
    lassign $key net_name level layer shape direction
    set shapes [dict get $ring $key]
    set widths [lsort -real -unique [lmap item $shapes {um [lindex $item 1]}]]
    if {$shape eq "RING"} {
      set kind ring
      set where [join [lmap item [lsort -integer -unique -index 0 $shapes] {
        format "centre line %s, %s outside the core" [um [lindex $item 0]] [um [lindex $item 2]]
      }] "; "]
    } else {
      set kind [expr {$shape eq "DRCFILL" ? "via landing" : "pad connection"}]
      set sides [dict create]
      foreach item $shapes {
        dict incr sides [lindex $item 3]
      }
      set where [join [lmap {side count} $sides {format "%d %s of the core" $count $side}] ", "]
    }
    lappend ring_rows [list $net_name $layer $kind $direction [join $widths ", "] [llength $shapes] $where]
  }
  return [list $rows $ring_rows]
}
lassign [grid_rows $block] grid_table ring_table
lassign [grid_rows $engine_block] engine_grid_table engine_ring_table

# Clock trees
# Each tree is traced from its pad's p2c output through buffers, inverters, delay cells, clock gates
# and clock multiplexers to the clock pins it ends on. A multiplexer is followed from A0 only, which
# is the functional clock while test_mode is low; it must be selected by the test_mode pad.
proc tree_kind {master} {
  foreach {pattern kind} {
    sg13g2_buf_* buffer sg13g2_inv_* inverter sg13g2_dlygate* delay sg13g2_*lgcp_* gate
    sg13g2_mux2_* mux sg13g2_antenna* antenna
  } {
    if {[string match $pattern $master]} {
      return $kind
    }
  }
  return ""
}

proc sink_kind {master type pin} {
  if {$type eq "BLOCK"} {
    return [expr {[string match RM_IHPSG13_2P_* $master] ? "SRAM pin" : "block pin"}]
  }
  if {$type in {PAD_OUTPUT PAD_INOUT} && $pin eq "c2p"} {
    return "output pad"
  }
  if {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"} {
    return flop
  }
  if {[regexp {^sg13g2_dl[hl]} $master] && $pin in {GATE GATE_N}} {
    return latch
  }
  return ""
}

# Tool-made names start with their prefix (clkbuf_leaf_12_...), and a cell of the design is named
# by its leaf or, for a u_cell wrapper, by the wrapper.
proc buffer_prefix {name} {
  if {![string match u_* $name]} {
    regsub {_?[0-9].*$} $name {} prefix
    return $prefix
  }
  set parts [lmap part [split $name /] {regsub {_?[0-9]+$} $part {}}]
  if {[lindex $parts end] eq "u_cell" && [llength $parts] > 1} {
    return [lindex $parts end-1]
  }
  return [lindex $parts end]
}

proc pad_output {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] eq "PAD_INPUT"} {
      set p2c [$inst findITerm p2c]
      if {$p2c eq "NULL" || [$p2c getNet] eq "NULL"} {
        error "pad [$inst getName] of $port drives no net"
      }
      return [list [$inst getName] [$p2c getNet]]
    }
  }
  error "no input pad on port $port"
}

# Pad that drives a net, through buffers only
proc source_pad {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] getType] eq "PAD_INPUT"} {
      return [$driver getName]
    }
    if {[tree_kind [[$driver getMaster] getName]] ne "buffer"} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

if {[catch {pad_output $block test_mode} result]} {
  stop $result
}
set test_pad [lindex $result 0]

set clocks [setting FLOORPLAN_CLOCKS]
set clock_table {}
set buffer_table {}
set test_entries {}
foreach clock $clocks {
  if {[catch {pad_output $block $clock} result]} {
    fail "$clock: $result"
    continue
  }
  lassign $result pad start
  set sinks [dict create]
  set prefixes [dict create]
  set cells [dict create gate 0 mux 0]
  set levels {}
  set visited [dict create]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      set kind [tree_kind $master_name]
      if {$kind eq "antenna"} continue
      if {$kind eq ""} {
        set sink [sink_kind $master_name [$master getType] $pin]
        if {$sink eq ""} {
          fail "$clock reaches $name/$pin ($master_name), neither a tree cell nor a clock pin"
          continue
        }
        dict incr sinks $sink
        lappend levels $level
        continue
      }
      if {$kind eq "mux"} {
        set select [$inst findITerm S]
        if {$select eq "NULL" || [source_pad [$select getNet]] ne $test_pad} {
          fail "$clock: cannot tell the functional input of $name, its select is not driven by $test_pad"
          continue
        }
        if {$pin eq "A1"} {
          dict lappend test_entries $clock $name
          continue
        }
        if {$pin ne "A0"} {
          fail "$clock reaches $name/$pin"
          continue
        }
      }
      if {$kind eq "gate" && $pin ne "CLK"} {
        fail "$clock reaches the clock gate $name on $pin"
        continue
      }
      if {[dict exists $visited $name]} continue
      dict set visited $name 1
      set outputs {}
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend outputs [$output getNet]
        }
      }
      if {$kind in {gate mux}} {
        dict incr cells $kind
      } else {
        set key [list [buffer_prefix $name] [expr {[llength $outputs] ? "tree" : "dummy load"}]]
        dict lappend prefixes $key $master_name
      }
      foreach output $outputs {
        lappend queue [list $output [expr {$level + 1}]]
      }
    }
  }
  if {[llength $levels] == 0} {
    fail "$clock reaches no clock pin"
    continue
  }
  set levels [lsort -integer $levels]
  set other {}
  foreach kind {"block pin" "output pad"} {
    if {[dict exists $sinks $kind]} {
      lappend other "[dict get $sinks $kind] $kind"
    }
  }
  if {[llength $other] == 0} {
    set other none
  }
  set tree_cells 0
  foreach key [lsort [dict keys $prefixes]] {
    set masters [dict get $prefixes $key]
    set by_master [dict create]
    foreach master $masters {
      dict incr by_master $master
    }
    set master_text [join [lmap {master count} [lsort -stride 2 $by_master] {format "%s %d" $master $count}] ", "]
    lappend buffer_table [list $clock [lindex $key 0] [lindex $key 1] [llength $masters] $master_text]
    if {[lindex $key 1] eq "tree"} {
      incr tree_cells [llength $masters]
    }
  }
  set counts [lmap kind {flop latch "SRAM pin"} {expr {[dict exists $sinks $kind] ? [dict get $sinks $kind] : 0}}]
  lappend clock_table [list $clock "``$pad``" {*}$counts [join $other ", "] $tree_cells \
    [dict get $cells gate] [dict get $cells mux] "[lindex $levels 0] to [lindex $levels end]"]
}

# Insertion delay
set insertion ""
if {[info exists ::env(FLOORPLAN_INSERTION)]} {
  set insertion $::env(FLOORPLAN_INSERTION)
}
set insertion_table {}
if {$insertion ne ""} {
  if {![file readable $insertion]} {
    stop "cannot read $insertion"
  }
  set inst_names [dict create]
  foreach inst [$block getInsts] {
    dict set inst_names [string map {\\ {}} [$inst getName]] $inst
  }
  set channel [open $insertion]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  if {![regexp {^# (\S+), (\S+), (\S+): } [lindex $lines 0] -> report_design report_mode corner]} {
    stop "$insertion: the first line names no design, mode and corner"
  }
  if {$report_design ne [$block getName]} {
    fail "$insertion is for $report_design, not [$block getName]"
  }
  # Reports written before latches were marked list them as flops, so a pin on a latch in the
  # database counts as a latch too.
  set latencies [dict create]
  set latch_latencies [dict create]
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    if {![regexp {^(\S+)\s+(-?[0-9.]+) (\S+)( \(latch, opening edge\))?$} $line -> clock latency pin latch]} {
      fail "$insertion line $number: cannot read '$line'"
      continue
    }
    set inst_name [file dirname $pin]
    if {![string match $engine_name/* $pin]} {
      if {![dict exists $inst_names $inst_name] ||
          [[[dict get $inst_names $inst_name] getMaster] findMTerm [file tail $pin]] eq "NULL"} {
        fail "$insertion line $number: no pin $pin in the database"
        continue
      }
      set master [[dict get $inst_names $inst_name] getMaster]
      if {[sink_kind [$master getName] [$master getType] [file tail $pin]] eq "latch"} {
        set latch 1
      }
    }
    if {$latch ne ""} {
      dict lappend latch_latencies $clock $latency
    } else {
      dict lappend latencies $clock $latency
    }
  }
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} {
      fail "$insertion has no latency for $clock"
      continue
    }
    set values [lsort -real [dict get $latencies $clock]]
    if {[dict exists $latch_latencies $clock]} {
      set latches [lsort -real [dict get $latch_latencies $clock]]
      set latch_text [format "%d, %.3f to %.3f" [llength $latches] [lindex $latches 0] [lindex $latches end]]
    } else {
      set latch_text none
    }
    lappend insertion_table [list $clock [llength $values] [format %.3f [lindex $values 0]] \
      [format %.3f [lindex $values end]] [format %.3f [expr {[lindex $values end] - [lindex $values 0]}]] $latch_text]
  }
}

# Utilization by region
# Free row area is the row area in a region less the macros and their halos that cover it. Cell
# area is clipped to the region, so a cell across a boundary counts in part on both sides.
proc clip {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set box [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
  if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} {
    return {}
  }
  return $box
}

proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {wide($x1 - $x0) * ($y1 - $y0)}]
}

proc union_area {boxes} {
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
  set total 0
  for {set i 1} {$i < [llength $xs]} {incr i} {
    set left [lindex $xs [expr {$i - 1}]]
    set right [lindex $xs $i]
    set spans {}
    foreach box $boxes {
      if {[lindex $box 0] <= $left && [lindex $box 2] >= $right} {
        lappend spans [list [lindex $box 1] [lindex $box 3]]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set covered 0
    set reach {}
    foreach span $spans {
      lassign $span low high
      if {$reach eq {} || $low > $reach} {
        incr covered [expr {$high - $low}]
        set reach $high
      } elseif {$high > $reach} {
        incr covered [expr {$high - $reach}]
        set reach $high
      }
    }
    incr total [expr {wide($right - $left) * $covered}]
  }
  return $total
}

set row_boxes [lmap row [$block getRows] {bounds [$row getBBox]}]
set keepouts [lmap name $macros {set macro_halo($name)}]
set cell_boxes {}
set excluded [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type]} continue
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type] ||
      [regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
    dict incr excluded [$master getName]
    continue
  }
  lappend cell_boxes [bounds [$inst getBBox]]
}

proc region_figures {boxes} {
  set free 0
  set used 0
  foreach box $boxes {
    foreach row $::row_boxes {
      set part [clip $row $box]
      if {$part eq {}} continue
      set covers {}
      foreach keepout $::keepouts {
        set piece [clip $keepout $part]
        if {$piece ne {}} {
          lappend covers $piece
        }
      }
      incr free [expr {[area $part] - [union_area $covers]}]
    }
    foreach cell $::cell_boxes {
      set part [clip $cell $box]
      if {$part ne {}} {
        incr used [area $part]
      }
    }
  }
  set scale [expr {double($::dbu_per_um) ** 2}]
  set percent [expr {$free > 0 ? [format %.1f [expr {100.0 * $used / $free}]] : "no rows"}]
  return [list [format %.0f [expr {$free / $scale}]] [format %.0f [expr {$used / $scale}]] $percent]
}

set band_um [setting FLOORPLAN_BAND_UM]
set band [expr {round($band_um * $dbu_per_um)}]
lassign $core cx0 cy0 cx1 cy1
set mid_x [expr {($cx0 + $cx1) / 2}]
set mid_y [expr {($cy0 + $cy1) / 2}]
set regions [list \
  [list "whole core" [list $core]] \
  [list "south-west quadrant" [list [list $cx0 $cy0 $mid_x $mid_y]]] \
  [list "south-east quadrant" [list [list $mid_x $cy0 $cx1 $mid_y]]] \
  [list "north-west quadrant" [list [list $cx0 $mid_y $mid_x $cy1]]] \
  [list "north-east quadrant" [list [list $mid_x $mid_y $cx1 $cy1]]]]

lassign $macro_box($engine_name) ex0 ey0 ex1 ey1
lassign [clip [list [expr {$ex0 - $band}] [expr {$ey0 - $band}] [expr {$ex1 + $band}] [expr {$ey1 + $band}]] $core] \
  ox0 oy0 ox1 oy1
set channel_boxes {}
foreach box [list [list $ox0 $oy0 $ox1 $ey0] [list $ox0 $ey1 $ox1 $oy1] [list $ox0 $ey0 $ex0 $ey1] [list $ex1 $ey0 $ox1 $ey1]] {
  if {[clip $box $core] ne {}} {
    lappend channel_boxes $box
  }
}
lappend regions [list "channel round ``$engine_name``" $channel_boxes]

foreach name [lsort $srams] {
  if {![info exists macro_box($name)]} continue
  lassign $macro_box($name) x0 y0 x1 y1
  set edge [lindex $macro_edge($name) 0]
  set front [dict get [list \
    north [list $x0 $y1 $x1 [expr {$y1 + $band}]] south [list $x0 [expr {$y0 - $band}] $x1 $y0] \
    east [list $x1 $y0 [expr {$x1 + $band}] $y1] west [list [expr {$x0 - $band}] $y0 $x0 $y1]] $edge]
  set front [clip $front $core]
  lappend regions [list "$edge front of ``$name``" [expr {$front eq {} ? {} : [list $front]}]]
}

set utilization_table {}
foreach region $regions {
  lassign $region title boxes
  if {[llength $boxes] == 0} {
    lappend utilization_table [list $title "outside the core" 0 0 "no rows"]
    continue
  }
  set box_list [join [lmap box $boxes {box_text $box}] "; "]
  lappend utilization_table [list $title $box_list {*}[region_figures $boxes]]
}

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL floorplan-record: $message"
  }
  exit 1
}

# Document
proc table {channel widths header rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: [join $widths { }]"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach field $row {
      puts $channel [string trimright [format "   %s %s" [expr {$first ? "* -" : "  -"}] $field]]
      set first 0
    }
  }
  puts $channel ""
}

proc paragraph {channel text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 118} {
      puts $channel $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  puts $channel $line
  puts $channel ""
}

proc heading {channel title} {
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
  puts $channel ""
}

set odb_hash [string range [lindex [exec sha256sum $odb] 0] 0 11]
set engine_hash [string range [lindex [exec sha256sum $engine_odb] 0] 0 11]
set channel [open $out w]
puts $channel "DEMMIN-LZS floorplan"
puts $channel "===================="
puts $channel ""
paragraph $channel "The core of ``[$block getName]`` holds [llength $srams] SRAMs and the hardened ``$engine_master``\
  inside a ring of pads. This record is generated by ``scripts/floorplan/floorplan_record.tcl``\
  (``make floorplan-record``) from the routed top of run $run (database sha256 $odb_hash...) and the routed\
  engine (database sha256 $engine_hash...), and is not edited by hand. Coordinates and lengths are in um from\
  the lower left corner of the die."

heading $channel "Die and core"
paragraph $channel "The core is the box in which rows are placed, and the margin between it and the die holds the pad\
  ring and the supply ring. Rows are counted as they are stored, so a row cut by a macro counts once for each piece."
table $channel {22 39 39} [list Item "``[$block getName]``" "``$engine_master``"] $outline_table

heading $channel "Macros"
set closest_text "[um [lindex $closest_pair 2]] um, between ``[lindex $closest_pair 0]`` and ``[lindex $closest_pair 1]``"
if {[llength $halos]} {
  set halo_text "The instances [join [lmap name $halos {format ``%s`` $name}] {, }] carry a halo, which is added to\
    the macro in the utilization figures below."
} else {
  set halo_text "No instance carries a halo in the database, so the channels are kept by the placement blockages\
    listed below."
}
paragraph $channel "The table gives each block instance with its lower left corner, size and orientation as placed.\
  The pin edge is the side of the placed outline that most of the signal pins face, with the count of pins on it.\
  The gap to the nearest macro is measured edge to edge, and the gap to the core is that to the nearest core edge.\
  The smallest gap between two macros is $closest_text. $halo_text"
table $channel {24 22 7 7 12 6 12 16 10} \
  {Instance Master "x" "y" "Width x height" Orient "Pin edge" "Nearest macro" "Core edge"} $macro_table

heading $channel "Blockages"
if {[llength $blockage_table]} {
  paragraph $channel "The databases contain the following placement blockages and obstructions. A blockage that\
    touches macros on both sides is named by them."
  table $channel {10 14 34 14 28} {Database Kind Box Size Notes} $blockage_table
} else {
  paragraph $channel "Neither database contains a placement blockage or an obstruction."
}

heading $channel "Engine pins"
set clock_pin_text [expr {[llength $engine_clock_pins] ? "Its clock pins are [join $engine_clock_pins {, }]." : \
  "None of its pins is marked as a clock in the abstract."}]
paragraph $channel "The signal pins of ``$engine_name`` are counted on the side of its placed outline that they face.\
  $clock_pin_text"
table $channel {20 20 20 20 20} {Side Input Output Inout Total} $engine_pin_table

heading $channel "Power grid"
paragraph $channel "The straps of VDD and VSS are counted by their centre lines, and a strap cut by a macro counts once\
  with each piece a segment. The pitch is the most frequent step between neighbouring centre lines of one net on one\
  layer, and the largest gap is given where it is wider. The drcfill shapes on Metal5 are the landings of the\
  via stacks from the follow-pins to the straps above."
table $channel {8 11 11 12 10 8 10 10 20} \
  {Net Layer Shape Direction "Width" Straps Segments Pitch "Largest gap"} $grid_table
if {[llength $ring_table]} {
  paragraph $channel "The ring, the connections to the supply pads and the via landings under the ring lie outside\
    the core box."
  table $channel {8 12 16 12 10 8 34} {Net Layer Shape Direction Width Shapes Position} $ring_table
} else {
  paragraph $channel "No supply shape of the top lies outside its core, so there is no ring."
}
paragraph $channel "The grid of ``$engine_master`` in its own database is given below."
table $channel {8 11 11 12 10 8 10 10 20} \
  {Net Layer Shape Direction "Width" Straps Segments Pitch "Largest gap"} $engine_grid_table
if {[llength $engine_ring_table]} {
  table $channel {8 12 16 12 10 8 34} {Net Layer Shape Direction Width Shapes Position} $engine_ring_table
} else {
  paragraph $channel "No supply shape of the engine lies outside its core, so it has no ring."
}

heading $channel "Clock trees"
set test_text ""
dict for {clock muxes} $test_entries {
  append test_text " ``$clock`` enters [llength $muxes] such multiplexers on A1, the clock of the test modes."
}
paragraph $channel "Each tree is traced from the p2c output of its pad through buffers, inverters, delay cells, clock\
  gates and clock multiplexers to the clock pins it ends on. A multiplexer is followed from its A0 input only,\
  which is the functional clock while ``test_mode`` is low.$test_text Levels count the cells passed from the pad to a\
  clock pin, and the tree of ``$engine_master`` beyond its pin is not included."
table $channel {12 18 8 8 8 14 8 8 8 8} \
  {Clock Pad Flops Latches "SRAM pins" "Other sinks" "Buffers and inverters" "Clock gates" Muxes Levels} $clock_table
paragraph $channel "Buffers, inverters and delay cells are grouped by the prefix of their instance name. Dummy loads\
  are cells with no output net, which clock tree synthesis adds to balance the load of a branch."
table $channel {12 22 12 8 46} {Clock Prefix Use Cells Masters} $buffer_table
if {$insertion ne ""} {
  paragraph $channel "Clock latency from the pad to each flop and SRAM clock pin, from the insertion report of the\
    $report_mode mode at the $corner corner, is given in ns. The spread is the largest latency less the smallest.\
    Latch enable pins, marked in the report or found on a latch in the database, are counted apart and not in the\
    spread."
  table $channel {16 14 14 14 14 28} {Clock Pins Minimum Maximum Spread "Latch pins"} $insertion_table
} else {
  paragraph $channel "No insertion report was given, so the clock latencies are not recorded here."
}

heading $channel "Utilization by region"
set excluded_text [join [lmap {master count} [lsort -stride 2 $excluded] {format "%s (%d)" $master $count}] ", "]
paragraph $channel "Utilization is the standard cell area over the free row area of a region, which is the row area\
  less the macros and their halos. Filler, decap, tap and endcap cells are not counted, and those present are\
  $excluded_text. Tie and antenna cells are counted. The channel round the engine is a band ${band_um} um wide\
  round its outline, and the front of an SRAM is the band ${band_um} um deep in front of its pin edge, both clipped\
  to the core. Areas are in um2."
table $channel {26 38 12 12 12} {Region Box "Free row area" "Cell area" "Utilization (%)"} $utilization_table
close $channel
puts "floorplan-record: [llength $macros] macros, [llength $clock_table] clock trees, written $out"
