# demmin_chip scan segments, stitched by location

source $::env(FLOW_LIB)/scan.tcl

# Every chip chain ends in one of the engine's chains, so the top's flops go in front of them.
scan::stitch_ahead_of u_core/u_engine scan_in core_clk scan_en $::env(REPORTS_DIR)/scan_chains.txt
