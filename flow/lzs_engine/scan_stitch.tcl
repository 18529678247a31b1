# lzs_engine scan chains, stitched by location after global placement

source $::env(FLOW_LIB)/scan.tcl
scan::stitch $::env(ENGINE_SCAN_CHAINS) scan_in scan_out scan_en $::env(REPORTS_DIR)/scan_chains.txt
