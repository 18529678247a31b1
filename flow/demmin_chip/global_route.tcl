# demmin_chip before global routing

source $::env(FLOW_LIB)/global_route.tcl

# Antenna diodes at the engine's edge
# The engine's abstract carries no antenna areas, so a long top net into one of its inputs, or from one of
# its outputs to a gate here, can break the antenna rule inside the GDS while check_antennas passes. A
# diode goes beside each engine input pin and beside each gate that an engine output drives.
set block [ord::get_db_block]
set engine [$block findInst u_core/u_engine]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0

proc engine_diode {block master net x y index} {
  set diode [odb::dbInst_create $block $master "engine_antenna_$index"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

foreach iterm [$engine getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$iterm isInputSignal]} {
    set box [$iterm getBBox]
    engine_diode $block $diode_master $net [$box xMin] [$box yMin] $diodes
    incr diodes
  } elseif {[$iterm isOutputSignal]} {
    foreach load [$net getITerms] {
      if {[$load getInst] eq $engine || ![$load isInputSignal]} {
        continue
      }
      lassign [[$load getInst] getLocation] x y
      engine_diode $block $diode_master $net $x $y $diodes
      incr diodes
    }
  }
}
puts "engine antenna diodes: $diodes"

# Antenna diodes at the SRAM inputs
# An SRAM's LEF gives the gate area of each input but only part of the wire inside it, and that wire
# takes up to 41% of the antenna limit in the GDS, so repair from the LEF leaves nets over the limit.
# A diode goes beside each SRAM input, one row outside the halo of the edge that the pin is on, so
# that the router joins it on a low layer.
# The tie cell of a tied SRAM input goes to the same place. Placement leaves it anywhere near the
# SRAM (300 um of wire to a BIST pin in run release13-01), and the router may join both it and the
# diode only through Metal5, which leaves the Metal4 wire with neither.
if {$::env(CHIP_SRAM_DIODES)} {
  set halo [ord::microns_to_dbu [expr {$::env(CHIP_MACRO_HALO_UM) + 1.0}]]
  set diode_width [$diode_master getWidth]
  set diode_height [$diode_master getHeight]
  set sram_diodes 0
  set sram_ties 0
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_2P_* [[$sram getMaster] getName]]} {
      continue
    }
    set outline [$sram getBBox]
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax] - $diode_width) / 2}]
      set y [expr {([$box yMin] + [$box yMax] - $diode_height) / 2}]
      set edges [list \
        south [expr {[$box yMin] - [$outline yMin]}] north [expr {[$outline yMax] - [$box yMax]}] \
        west [expr {[$box xMin] - [$outline xMin]}] east [expr {[$outline xMax] - [$box xMax]}]]
      set edge south
      set nearest [lindex $edges 1]
      foreach {side distance} $edges {
        if {$distance < $nearest} {
          set edge $side
          set nearest $distance
        }
      }
      switch $edge {
        south { set y [expr {[$outline yMin] - $halo - $diode_height}] }
        north { set y [expr {[$outline yMax] + $halo}] }
        west { set x [expr {[$outline xMin] - $halo - $diode_width}] }
        east { set x [expr {[$outline xMax] + $halo}] }
      }
      set loads [$net getITerms]
      if {[llength $loads] == 2} {
        foreach load $loads {
          if {[string match sg13g2_tie* [[[$load getInst] getMaster] getName]]} {
            [$load getInst] setLocation $x $y
            incr sram_ties
          }
        }
      }
      set diode [odb::dbInst_create $block $diode_master "sram_antenna_$sram_diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr sram_diodes
    }
  }
  puts "SRAM antenna diodes: $sram_diodes, tie cells moved beside their SRAM pin: $sram_ties"
}

global_connect
detailed_placement
check_placement -verbose
