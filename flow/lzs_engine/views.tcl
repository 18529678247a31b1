# lzs_engine timing view of one corner, and the abstract

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict create \
  slow sg13g2_stdcell_slow_1p08V_125C.lib \
  fast sg13g2_stdcell_fast_1p32V_m40C.lib \
  typ sg13g2_stdcell_typ_1p20V_25C.lib]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $libs $corner]

set results $::env(VIEW_RESULTS)
set odb $results/6_final.odb
if {[info exists ::env(VIEW_ODB)]} {
  set odb $::env(VIEW_ODB)
}
read_db $odb
if {![info exists ::env(VIEW_ODB)] && [file exists $results/6_final.spef]} {
  read_spef $results/6_final.spef
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}

set ::clock_tree_built 1
set ::lzs_engine_view 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lzs_engine_$corner $results/lzs_engine_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $results/lzs_engine.lef
}
