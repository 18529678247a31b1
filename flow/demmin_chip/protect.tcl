# Wrapper cells stay as instantiated

# The kit cells inside the rtl/lib wrappers are chosen by hand, and remove_buffers or the resizer
# would otherwise take or swap the delay cells, clock inverters and clock muxes. The clock gates are
# left free: nothing can swap them (sg13g2_slgcp_1 has no other size), and a dont_touch gate stops
# repair from buffering scan_en in front of it (RSZ-3006).
set protected 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {(^|/)u_cell$} [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    $inst setDoNotTouch 1
    incr protected
  }
}
puts "protect: $protected wrapper cells set dont_touch"
