# Chip outline at RTL freeze: a square core at the starting utilization, or the pad ring's, whichever is larger

proc fail {message} {
  puts "FAIL outline: $message"
  exit 1
}

foreach name {OUTLINE_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file readable $::env(OUTLINE_ODB)]} {
  fail "cannot read $::env(OUTLINE_ODB)"
}
read_db $::env(OUTLINE_ODB)
set block [ord::get_db_block]

# Synthesized areas
# Standard cells as synthesized, before scan, buffering and the clock tree. Pads and bond pads stand
# outside the core. The hardened engine is a macro here.
set cells 0.0
set srams 0.0
set blocks 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set type [$master getType]
  if {[string match CORE* $type]} {
    set cells [expr {$cells + $area}]
  } elseif {[string match BLOCK* $type] && [string match RM_IHPSG13_* [$master getName]]} {
    set srams [expr {$srams + $area}]
  } elseif {[string match BLOCK* $type]} {
    set blocks [expr {$blocks + $area}]
  } elseif {![string match PAD* $type] && ![string match COVER* $type]} {
    fail "[$inst getName] has class $type"
  }
}
puts [format "[$block getName]: standard cells %.0f um2, SRAMs %.0f um2, hardened blocks %.0f um2" $cells $srams $blocks]

# An area run stops here. The outline run adds the hardened engine's own cells.
if {![info exists ::env(OUTLINE_ENGINE_CELLS_UM2)]} {
  exit 0
}
foreach name {OUTLINE_TARGET OUTLINE_GRID_UM OUTLINE_PAD_DIE_UM OUTLINE_PAD_DEPTH_UM OUTLINE_CLEARANCE_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set engine_cells $::env(OUTLINE_ENGINE_CELLS_UM2)
set target $::env(OUTLINE_TARGET)
set grid $::env(OUTLINE_GRID_UM)
set ring [expr {$::env(OUTLINE_PAD_DEPTH_UM) + $::env(OUTLINE_CLEARANCE_UM)}]

# The core counts the standard cells of both levels and the SRAMs. Counted with the engine as a whole
# block instead, the core would take the engine's own free space twice.
set used [expr {$cells + $engine_cells + $srams}]
set utilization_side [expr {sqrt($used / $target)}]
set utilization_core [expr {ceil($utilization_side / $grid) * $grid}]
set pad_core [expr {ceil(($::env(OUTLINE_PAD_DIE_UM) - 2 * $ring) / $grid) * $grid}]
set core [expr {max($utilization_core, $pad_core)}]
set die [expr {ceil($core + 2 * $ring)}]
set block_side [expr {sqrt(($cells + $srams + $blocks) / $target)}]

puts [format "used %.0f um2 (top cells %.0f, engine cells %.0f, SRAMs %.0f)" $used $cells $engine_cells $srams]
puts [format "core side at %.0f%%: %.2f um, on the %.2f um grid %.2f um" [expr {100 * $target}] $utilization_side $grid $utilization_core]
puts [format "core side in the pad-limited die of %.0f um: %.2f um" $::env(OUTLINE_PAD_DIE_UM) $pad_core]
puts [format "with the engine counted as a whole block the side at %.0f%% would be %.2f um" [expr {100 * $target}] $block_side]
puts [format "PASS outline core %.2f um die %.0f um, set by %s" $core $die \
  [expr {$pad_core >= $utilization_core ? "the pad ring" : "utilization"}]]
