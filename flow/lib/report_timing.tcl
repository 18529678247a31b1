# Setup and hold of a placed or routed database at both corners, with the worst paths at the slow corner

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set slow_libs [expr {[info exists ::env(SLOW_LIBS)] ? $::env(SLOW_LIBS) : "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]
set fast_libs [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : "$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"}]

define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_ODB)

# The tree exists only from the clock tree stage on.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
source $::env(FLOW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

foreach corner {slow fast} {
  puts [format "wns %s setup %.3f hold %.3f" $corner [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  puts [format "tns %s setup %.3f hold %.3f" $corner \
    [total_negative_slack -corner $corner -max] [total_negative_slack -corner $corner -min]]
}

set paths [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 20}]
report_checks -corner slow -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -corner slow -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3
report_checks -corner fast -path_delay min -group_path_count 5 -format end
