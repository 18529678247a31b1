# Wrapper cells held through the floorplan

source $::env(FLOW_LIB)/wrappers.tcl
wrapper_cells_hold
