# Supply pins of the cells that this stage added

source $::env(FLOW_LIB)/supply.tcl
connect_supplies
