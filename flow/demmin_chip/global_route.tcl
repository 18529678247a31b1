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

global_connect
detailed_placement
check_placement -verbose
