# lzs_engine floorplan additions

source $::env(FLOW_LIB)/wrappers.tcl
source $::env(FLOW_LIB)/scan.tcl

wrapper_cells_release

# Scan flops
# The swap must come before the power grid, which the tool's own scan_replace does not survive on this kit.
scan::swap_flops
