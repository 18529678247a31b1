# lzs_engine pins, grouped by the unit at the far end

set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Slot banks line the chip's north and east edges, so the active slot's history port faces north
# and its head table port east.
set_io_pin_constraint -group -order -pin_names [get_ports {hist_*}] -region top:*
set_io_pin_constraint -group -order -pin_names [get_ports {head_*}] -region right:*

# The input buffer and parser are west, the output buffer south.
set_io_pin_constraint -group -order -pin_names [get_ports {in_*}] -region left:[expr {0.55 * $height}]-[expr {0.95 * $height}]
set_io_pin_constraint -group -order -pin_names [get_ports {out_*}] -region bottom:[expr {0.40 * $width}]-[expr {0.95 * $width}]

# The context manager, clocks, resets and scan muxes are south-west of the engine.
set_io_pin_constraint -group -order -pin_names [get_ports {ctl_*}] -region left:[expr {0.05 * $height}]-[expr {0.50 * $height}]
set_io_pin_constraint -pin_names [get_ports {core_clk rst_n scan_en scan_in* scan_out*}] -region bottom:[expr {0.05 * $width}]-[expr {0.35 * $width}]
