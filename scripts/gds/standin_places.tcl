# Places of the chip's instances and rows, for the GDS stand-in

read_db $::env(STANDIN_ODB)
set block [ord::get_db_block]
set out [open $::env(STANDIN_PLACES) w]

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set die [$block getDieArea]
puts $out "die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]"

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set location [$inst getLocation]
  puts $out "inst [$inst getName] [$master getName] [$master getType] [$inst getOrient] \
[um [lindex $location 0]] [um [lindex $location 1]] [um [$master getWidth]] [um [$master getHeight]]"
}

foreach row [$block getRows] {
  set site [$row getSite]
  set origin [$row getOrigin]
  puts $out "row [$row getName] [um [lindex $origin 0]] [um [lindex $origin 1]] [$row getOrient] \
[$row getSiteCount] [um [$row getSpacing]] [um [$site getHeight]]"
}

close $out
