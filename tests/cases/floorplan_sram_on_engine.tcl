# A copy of the top with the bank 2 history SRAM moved onto the engine's lower left corner

foreach name {CASE_ODB CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set sram [$block findInst u_core/u_bank2/u_hist/u_macro]
set engine [$block findInst u_core/u_engine]
if {$sram eq "NULL" || $engine eq "NULL"} {
  error "the SRAM or the engine is not in $::env(CASE_ODB)"
}
set corner [$engine getBBox]
$sram setPlacementStatus PLACED
$sram setLocation [$corner xMin] [$corner yMin]
$sram setPlacementStatus FIRM
write_db $::env(CASE_OUT)
