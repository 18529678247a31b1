# demmin_chip scan flops

source $::env(FLOW_LIB)/scan.tcl

# The swap must come before the power grid, which the tool's own scan_replace does not survive on this kit.
scan::swap_flops
