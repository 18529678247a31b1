# demmin_chip before the clock tree

# The mem_clk inverter sits on a leaf of the core_clk tree and the clock muxes take core_clk's pad
# in test mode, so the tree builder must be able to reconnect their clock inputs. Their dont_touch is
# lifted for the tree alone and set again before timing repair.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_core/u_clock_reset/.*/u_cell$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr released
  }
}
puts "cts: $released clock wrapper cells released for the tree"

# The memory interface gets a branch of its own after the tree is built
source $::env(CHIP_FLOW)/memory_clock.tcl
memory_clock_park [ord::get_db_block]
