# demmin_chip scan segments, stitched by location

source $::env(CHIP_FLOW)/scan_segments.tcl

# Every chip chain starts in one of the engine's chains, so the top's flops go behind them.
scan::stitch_behind u_core/u_engine scan_out core_clk scan_en $::env(REPORTS_DIR)/scan_chains.txt
