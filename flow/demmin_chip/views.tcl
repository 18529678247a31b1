# demmin_chip hand-off views: timing model of one corner, and the abstract

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set names [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C} \
  typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C typ_1p20V_25C}]
lassign [dict get $names $corner] stdcell io sram_corner
read_liberty $platform/lib/$stdcell.lib
read_liberty $kit/sg13g2_io/lib/$io.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
read_liberty $::env(ENGINE_VIEWS)/lzs_engine_$corner.lib

set results $::env(VIEW_RESULTS)
read_db $results/6_final.odb
read_spef $results/6_final.spef

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/demmin_chip.func.sdc

write_timing_model -library_name demmin_chip_$corner $::env(VIEW_OUT)/demmin_chip_$corner.lib
if {$corner eq "typ"} {
  write_abstract_lef $::env(VIEW_OUT)/demmin_chip.lef
}
