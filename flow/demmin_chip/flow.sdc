# demmin_chip, constraints for the flow

# Functional mode with scan_en left free, so that repair also sees the scan paths. test_mode stays 0,
# since with it free every clock mux would pass core_clk into every domain.
set ::demmin_chip_scan_en_free 1
source $::env(PROJECT_ROOT)/constraints/demmin_chip.func.sdc

# Before the tree is built mem_clk is ideal and its edge would stand 5 ns ahead of where it reaches the
# pin (the inverter and the 16 mA pad into 13 pF), so repair would chase the memory outputs. Until then we
# give it that much source latency. The flow reads the SDC again after the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 4.8 [get_clocks mem_clk]
} else {
  unset_clock_latency -source [get_clocks mem_clk]
}

# Scan hops between domains
# With scan_en free the flow also sees the chain hops from one domain into another, through a lockup
# latch. They exist in shift mode alone, where every flop runs on scan_clk and the shift SDC times them,
# so the functional crossing bounds do not apply here. The set is empty until the chains are stitched
# after global placement.
set lockup_outputs [get_pins -quiet scan_lockup_*/Q]
if {[llength $lockup_outputs] > 0} {
  set_false_path -through $lockup_outputs
}
