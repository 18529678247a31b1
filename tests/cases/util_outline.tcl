# A copy of a database with its core resized from the same lower left corner, for the utilization check
# The die grows with the core where it would no longer hold it, keeping the upper margins.

foreach name {CASE_ODB CASE_OUT CASE_CORE_UM} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

lassign $::env(CASE_CORE_UM) width height
set x1 [expr {[$core xMin] + [ord::microns_to_dbu $width]}]
set y1 [expr {[$core yMin] + [ord::microns_to_dbu $height]}]
set die_x1 [expr {max([$die xMax], $x1 + [$die xMax] - [$core xMax])}]
set die_y1 [expr {max([$die yMax], $y1 + [$die yMax] - [$core yMax])}]

set new_core [odb::Rect]
$new_core init [$core xMin] [$core yMin] $x1 $y1
set new_die [odb::Rect]
$new_die init [$die xMin] [$die yMin] $die_x1 $die_y1
$block setDieArea $new_die
$block setCoreArea $new_core

write_db $::env(CASE_OUT)
