# lzs_engine, constraints for the flow

# Functional mode with scan_en left free, so that repair also sees the shift paths
set ::lzs_engine_test_pins_free 1
source $::env(PROJECT_ROOT)/constraints/lzs_engine.func.sdc
