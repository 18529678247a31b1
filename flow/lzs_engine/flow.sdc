# lzs_engine, constraints for the flow

# Functional mode with test_mode and scan_en left free, so that repair also sees the shift paths
set ::lzs_engine_test_pins_free 1
source $::env(PROJECT_ROOT)/constraints/lzs_engine.func.sdc

# scan_en changes only in shift mode, at a quarter of the functional rate, so its tree to every
# scan flop gets four cycles here. Hold stays on the launching edge.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]
