# Kit cells inside the rtl/lib wrappers (clock gates, clock muxes and inverters, delay cells)

proc wrapper_cells {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {(^|/)u_cell$} [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# The cells are chosen by hand, and the floorplan's remove_buffers would take the delay cells.
proc wrapper_cells_hold {} {
  foreach inst [wrapper_cells] {
    $inst setDoNotTouch 1
  }
  puts "wrappers: [llength [wrapper_cells]] cells held"
}

# A dont_touch cell also bars buffering of the nets on its pins (ODB-1211), such as scan_en
# at every clock gate, so only the masters that match keep the flag after the floorplan.
proc wrapper_cells_release {{keep {^sg13g2_dlygate}}} {
  set released 0
  foreach inst [wrapper_cells] {
    if {![regexp $keep [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 0
      incr released
    }
  }
  puts "wrappers: $released cells released"
}
