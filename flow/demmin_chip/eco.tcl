# demmin_chip ECO on the routed database: electrical repair and hold repair in every mode

# The flow repairs with one SDC, functional with scan_en free, and with estimated parasitics. The first
# sign-off of the routed top (run chip-signoff-01) then found capacitance misses on long nets, hold misses
# of a few tens of picoseconds at the output buffer's SRAM address pins, and hold misses of up to 0.78 ns
# in the test modes, where every domain runs on core_clk's pad and the paths between domains are timed.
# This stage starts from the router's own result, so it can run again, and writes 5_route.odb for the
# finishing stage.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

# Extracted parasitics, as sign-off reads them
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# Hold is repaired to 0.1 ns, because this session extracts with the nominal rules while sign-off's fast
# corner takes 0.88 times their capacitance.
set hold_margin 0.1

# Memory pad nets
# With both corners in one session mem_clk's latency mixes them, and the memory outputs show hold misses
# that sign-off, one corner at a time, does not. Their nets from flop to pad are held as they are; one
# delay cell on each dq enable already gives that path its hold (rtl/chip/demmin_chip.v).
set held_nets {}
foreach inst [$block getInsts] {
  if {![string match u_pad_mem_* [$inst getName]]} continue
  foreach pin {c2p c2p_en} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend held_nets [[$iterm getNet] getName]
    }
  }
}
set_dont_touch [get_nets $held_nets]
report_checks -path_delay min -group_path_count 3 -format end

# Electrical repair and functional hold
# The SDC is the flow's, with scan_en free, so shift paths inside a domain are repaired here too. The
# repair skips a net held constant, so test_mode is set free for it, and the clock muxes that it selects
# are released for the repair alone.
set clock_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_clock_reset/.*/u_cell$} [$inst getName]] && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend clock_cells $inst
  }
}
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin

# Test-mode hold
# test_mode puts every domain on core_clk's pad through the clock muxes. The functional crossings' hold
# exceptions name the functional clocks, which then reach no register, so the paths between domains are
# timed as core_clk paths, as in the capture and shift SDCs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin

# Functional mode again, to see what the test-mode buffers cost
set_case_analysis 0 [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 3 -format end

detailed_placement
check_placement -verbose

# Wiring
# The changed nets get new global routes. The router cannot read back the wires that end on a macro's or
# a pad's pins off its grid (DRT-1010), so every signal net's wiring is dropped and detailed routing runs
# again on the global routes.
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "eco: wiring of $dropped nets dropped"
global_route -end_incremental
global_connect

# Routing of the changed nets, then fill
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
