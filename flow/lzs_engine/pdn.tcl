# lzs_engine power grid

source $::env(FLOW_LIB)/supply.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
connect_supplies

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and TopMetal1 straps only. The straps are the block's supply pins, and the top
# lands its TopMetal2 straps on them by vias, so the engine needs no ring.
define_pdn_grid -name engine -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid engine -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid engine -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 37.8
add_pdn_connect -grid engine -layers {Metal1 TopMetal1}
