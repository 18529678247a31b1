# lzs_engine, functional mode

source /opt/signoff/sdc.tcl

# core_clk
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test pins
# Functional mode holds the scan muxes and the clock gates' test enable off. The flow sets
# lzs_engine_test_pins_free so that one set of runs also repairs hold on the shift paths.
if {![info exists ::lzs_engine_test_pins_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# Every port faces a buffer of the top's own logic a short way off. The timing views for the
# top are written without the driver, which would otherwise be counted into every arc.
if {![info exists ::lzs_engine_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets
# Every engine port is registered inside, and the top registers it at the far end too (slot
# banks, crossbar, buffers, context manager). Each side of the four-cycle slot path has over
# 6 ns of its 10 ns to spare, so we give the top 6 ns outside every port and keep 4 ns inside.
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 6.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 6.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
