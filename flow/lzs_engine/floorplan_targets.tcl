# lzs_engine floorplan and scan targets, for scripts/check_floorplan.tcl

# Placed, with scan and port buffers in, before the clock tree
set target(utilization) {54 66}
set target(core_margin_um) 2.0

# The engine holds no macro.
set target(macro_count) 0
set target(macro_halo_um) 0
set target(macro_orientations) {R0 MX}

set target(pin_sides) {
  hist_* top
  head_* right
  in_* left
  ctl_* left
  out_* bottom
  core_clk bottom
  rst_n bottom
  scan_* bottom
}

set target(signal_layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set target(grid_layers) {Metal1 TopMetal1}
set target(supply_pin_layers) {TopMetal1}

set target(scan_chains) 8
set target(scan_balance) 1
set target(scan_in) scan_in
set target(scan_out) scan_out
set target(first_stage_pattern) {(^|/)stage\$}
