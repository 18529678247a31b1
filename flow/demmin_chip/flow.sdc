# demmin_chip, constraints for the flow

# Functional mode with scan_en left free, so that repair also sees the scan paths. test_mode stays 0,
# since with it free every clock mux would pass core_clk into every domain.
set ::demmin_chip_scan_en_free 1
set ::demmin_chip_read_data_ideal 1
source $::env(PROJECT_ROOT)/constraints/demmin_chip.func.sdc

# Before the tree is built mem_clk is ideal and its edge would stand 5 ns ahead of where it reaches the
# pin (inverter, two delay cells and the 16 mA pad into 10 pF), so repair would chase the memory outputs.
# Until then we give it that much source latency. The flow reads the SDC again after the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -source 5.4 [get_clocks mem_clk]
} else {
  unset_clock_latency -source [get_clocks mem_clk]
}
