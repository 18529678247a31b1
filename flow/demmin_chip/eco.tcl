# demmin_chip ECO on the routed database: repair with the sign-off's parasitics, then incremental routing

# The stage's own session only starts the others and reads their results. Each repair and each report
# runs in a session of its own with one corner's Liberty and one mode's SDC, because with both corners
# loaded a generated clock's latency mixes them and the repair chases misses that sign-off, one corner
# at a time, does not see (run chip-signoff-02). A session reads the database that the one before wrote.
source $::env(SCRIPTS_DIR)/load.tcl

set work $::env(OBJECTS_DIR)/eco
set router_result $::env(RESULTS_DIR)/5_3_fillcell.odb

# Sessions
# A session finds its step in ECO_STEP and leaves its log beside the stage's own.
proc eco_command {step corner mode input output threads} {
  set log $::env(LOG_DIR)/5_4_eco_${step}_${corner}_${mode}.log
  set command "env ECO_STEP=$step ECO_CORNER=$corner ECO_MODE=$mode ECO_INPUT=$input ECO_OUTPUT=$output"
  append command " $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $threads [info script] > $log 2>&1"
  return [list $command $log]
}

proc eco_check {log} {
  set in [open $log]
  set text [read $in]
  close $in
  if {![string match "*eco session done*" $text]} {
    puts [join [lrange [split $text \n] end-30 end] \n]
    error "eco: session failed, see $log"
  }
  foreach line [split $text \n] {
    if {[string match "eco *" $line] || [regexp {^\[(WARNING|ERROR) (RSZ|DRT|DPL|GRT|ANT)} $line]} {
      puts $line
    }
  }
}

proc eco_session {step corner mode input output} {
  if {$step ne "extract"} {
    eco_session extract $corner $mode $input ""
  }
  lassign [eco_command $step $corner $mode $input $output $::env(NUM_CORES)] command log
  set start [clock seconds]
  catch {exec sh -c $command}
  eco_check $log
  puts "eco $step $corner $mode: [expr {[clock seconds] - $start}] s"
}

# Reports run side by side, one thread each, as many at once as the stage has threads.
proc eco_reports {label input} {
  set start [clock seconds]
  set jobs {}
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      lappend jobs [eco_command report_$label $corner $mode $input "" 1]
    }
  }
  for {set first 0} {$first < [llength $jobs]} {incr first $::env(NUM_CORES)} {
    set wave [lrange $jobs $first [expr {$first + $::env(NUM_CORES) - 1}]]
    catch {exec sh -c "[join [lmap job $wave { format {(%s) &} [lindex $job 0] }] { }] wait"}
  }
  foreach job $jobs {
    eco_check [lindex $job 1]
  }
  puts "eco reports $label: [expr {[clock seconds] - $start}] s"
}

# Timing of one corner and mode
proc eco_load {corner mode input} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
  }
  read_db $input
  source $::env(PLATFORM_DIR)/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(PROJECT_ROOT)/constraints/demmin_chip.$mode.sdc
}

# Parasitics as sign-off extracts them: the kit's pattern rules with its via resistances, scaled per corner
# on capacitance alone (1.12 slow, 0.88 fast).
# The extraction orders each net's wires from its driver and writes them back, and the router then cannot
# read a wire whose short jog into an off-grid macro or pad pin it has merged (DRT-1010). So a session
# that extracts never writes the database: each repair reads SPEF files that a session before it wrote.
proc eco_extract {prefix} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef ${prefix}_nominal.spef
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set in [open ${prefix}_nominal.spef]
    set out [open ${prefix}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {\*C_UNIT *} $line]} {
        set line "*C_UNIT $factor PF"
      }
      puts $out $line
    }
    close $in
    close $out
  }
  file delete ${prefix}_nominal.spef
}

# The SPEF holds only wired nets, so the nets without wires, new or changed, keep the placement estimate.
proc eco_parasitics {prefix corner} {
  estimate_parasitics -placement
  read_spef ${prefix}_$corner.spef
}

# The summary line counts the pad pins that face the board's 10 pF apart from the core's pins.
proc eco_report {label} {
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -max_count 100000
  set text [sta::redirect_string_end]
  puts $text
  set kind ""
  set counts {slew 0 slew_pads 0 capacitance 0 capacitance_pads 0}
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} continue
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> pin]} continue
    dict incr counts [expr {[string match u_pad_*/pad $pin] ? "${kind}_pads" : $kind}]
  }
  puts "eco $label $::env(ECO_CORNER) $::env(ECO_MODE):\
    setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]]\
    hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]]\
    slew [dict get $counts slew] (pads [dict get $counts slew_pads])\
    capacitance [dict get $counts capacitance] (pads [dict get $counts capacitance_pads])"
}

# Nets out of repair
# Clock nets belong to the tree. The memory pad nets, flop to pad and pad to flop, are held as they are:
# one delay cell on each dq enable gives that path its hold (rtl/chip/demmin_chip.v), and the rest is
# bound by the 10 pF board load that no repair can change. The port nets on the bond pads are held too.
# The nets are held in the database, since get_nets misses names with escaped brackets.
proc eco_hold_nets {block} {
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isPad]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      if {[string match u_pad_mem_* [$inst getName]] || [[$iterm getMTerm] getName] eq "pad"} {
        lappend held $net
      }
    }
  }
  set pad_nets [llength [lsort -unique $held]]
  lappend held {*}[sta::find_all_clk_nets]
  set held [lsort -unique $held]
  foreach net $held {
    $net setDoNotTouch 1
  }
  puts "eco held: $pad_nets pad nets, [expr {[llength $held] - $pad_nets}] clock nets"
  return $held
}

# Wiring that still fits
# A net keeps its wires while its pins are those of the router's result: the same cells, masters,
# places and ports. Every other net loses its wires and is routed again.
proc eco_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set terms [lmap bterm [$net getBTerms] { $bterm getName }]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc eco_drop_changed_wires {block original} {
  set dropped 0
  foreach {name terms} [eco_pins $block] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} continue
    if {![dict exists $original $name] || [dict get $original $name] ne $terms} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  return $dropped
}

# The nets that the router left without wires, such as those from a pad to its bond pad, stay so.
proc eco_router_pins {} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $::router_result
  set block [[$db getChip] getBlock]
  set pins [eco_pins $block]
  set ::router_unwired {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL"} {
      dict set ::router_unwired [$net getName] 1
    }
  }
  odb::dbDatabase_destroy $db
  return $pins
}

# dq enable window
# Hold repair puts its buffers at an endpoint's own net, which for a pad output is the held net between
# pad and port, so it leaves the dq enables alone (mem_dq[12] -0.20 ns at slow in run chip-signoff-03,
# against about +1.2 ns of setup). Each enable that is short of hold gets a delay cell in front of its pad
# that moves it towards the middle of its window, half the difference of its setup and hold slack.
# An enable that is short of setup instead gets a buffer beside its driver for the wire to the pad. The
# enables behind the east SRAM strip leave their delay cell up to 221 fF of wire to drive, and one of them
# missed setup by 0.068 ns with 0.83 ns of hold to spare (ECO check 6).
proc eco_enable_delays {block} {
  set margin $::env(HOLD_SLACK_MARGIN)
  set setup_margin $::env(SETUP_SLACK_MARGIN)
  set added 0
  foreach pad [lsort [lmap inst [$block getInsts] {expr {[string match u_pad_mem_dq_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
    set pin [sta::find_pin $pad/c2p_en]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$hold >= $margin && ($setup >= $setup_margin || $hold - $setup < 0.2)} continue
    set shift [expr {($setup - $hold) / 2.0}]
    if {$shift <= -0.4} {
      set cell sg13g2_buf_2
    } elseif {$shift < 0.0} {
      set cell sg13g2_buf_1
    } elseif {$shift >= 0.6} {
      set cell sg13g2_dlygate4sd3_1
    } elseif {$shift >= 0.4} {
      set cell sg13g2_dlygate4sd2_1
    } else {
      set cell sg13g2_dlygate4sd1_1
    }
    set iterm [[$block findInst $pad] findITerm c2p_en]
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [$driver getLocation] x y
    set index [string range $pad 13 end]
    set kind [expr {$shift < 0.0 ? "drive" : "delay"}]
    insert_buffer -buffer_cell $cell -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_dq_oe_${kind}_$index -net_name eco_dq_oe_${kind}_net_$index
    puts [format "eco enable %s: hold %.3f setup %.3f ns, %s added" $pad $hold $setup $cell]
    incr added
  }
  puts "eco enable delays: $added"
}

# Engine inputs
# The top times the engine by its Liberty view, in which the engine's own clock tree is a fixed figure that the
# 5% derates do not reach, so a path into the engine keeps about 0.07 ns less hold in flat timing than in the
# view (in_data[2]: +0.055 ns in the view and -0.013 ns flat at the fast corner, run mem-branch-03). Each
# engine input with less hold than the given margin in the view gets a delay cell in front of the engine's
# pin. Their setup is not at risk, since every engine input keeps over 8 ns of it at the slow corner.
proc eco_engine_input_holds {block margin} {
  set engine [$block findInst u_core/u_engine]
  set added 0
  foreach iterm [$engine getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
    set name [[$iterm getMTerm] getName]
    set pin [sta::find_pin u_core/u_engine/$name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "eco engine inputs: no pin u_core/u_engine/$name"
    }
    set hold [get_property $pin slack_min]
    if {$hold >= $margin} continue
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    lassign [$driver getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [list $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_engine_hold_$added -net_name eco_engine_hold_net_$added
    puts [format "eco engine input %s: hold %.3f ns in the view, sg13g2_dlygate4sd1_1 added" $name $hold]
    incr added
  }
  puts "eco engine input delays: $added"
}

# Session steps
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
  set corner $::env(ECO_CORNER)
  set mode $::env(ECO_MODE)
  eco_load $corner $mode $::env(ECO_INPUT)
  set block [ord::get_db_block]

  set prefix $::work/[file rootname [file tail $::env(ECO_INPUT)]]
  if {$step eq "extract"} {
    eco_extract $prefix
    puts "eco session done"
    exit
  }
  if {[string match report_* $step]} {
    eco_extract ${prefix}_${corner}_${mode}
    eco_parasitics ${prefix}_${corner}_${mode} $corner
    eco_report [string range $step 7 end]
    foreach file [glob ${prefix}_${corner}_${mode}_*.spef] {
      file delete $file
    }
    puts "eco session done"
    exit
  }

  # The global router stays out of the repair sessions. With its incremental mode started, repair_timing
  # estimates the changed nets from the router's stored routes, and stops on pins that no stored route
  # reaches (GRT-0703). The changed nets are routed globally in the last session.
  set original [eco_router_pins]
  remove_fillers
  eco_parasitics $prefix $corner
  set held [eco_hold_nets $block]
  eco_report before

  # The repair estimates the nets it changes from placement, which runs short of the routed length, so
  # it works to limits 20% below the library's.
  if {$step eq "electrical"} {
    repair_design -slew_margin 20 -cap_margin 20
    eco_report electrical
  }
  if {$step in {electrical setup}} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
  }
  if {$step eq "hold"} {
    # The dq enables turn the drivers off about 1 ns sooner than data changes, and the delay cell in
    # front of each pad leaves some of them short of hold at slow (mem_dq[12], -0.20 ns in run
    # chip-signoff-03). Their nets into the pads are released here, so that hold repair can add delay
    # in front of the pad while this corner's setup keeps it in check.
    foreach pad [$block getInsts] {
      if {[string match u_pad_mem_dq_* [$pad getName]]} {
        set enable [$pad findITerm c2p_en]
        if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
          [$enable getNet] setDoNotTouch 0
        }
      }
    }
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    if {$corner eq "slow" && $mode eq "func"} {
      eco_enable_delays $block
    }
    if {$corner eq "fast" && $mode eq "func"} {
      eco_engine_input_holds $block 0.12
    }
  }
  eco_report after

  puts "eco wires dropped: [eco_drop_changed_wires $block $original]"
  foreach net $held {
    $net setDoNotTouch 0
  }
  write_db $::env(ECO_OUTPUT)
  puts "eco session done"
  exit
}

# Repair
# Slew, capacitance and setup at the slow corner, hold at the fast one, each in func and then in the
# test modes. Sign-off also times hold at the slow corner, where run chip-signoff-02 missed it in shift
# mode, so hold is repaired there last. The hold margin is the flow's, since the parasitics are now
# sign-off's own.
file mkdir $work
set stage_start [clock seconds]
eco_reports routed $router_result

set input $router_result
set index 0
foreach {step corner mode} {
  electrical slow func  setup slow shift  setup slow capture
  hold fast func  hold fast shift  hold fast capture
  hold slow func  hold slow shift  hold slow capture
} {
  set output $work/[incr index]_${step}_${corner}_${mode}.odb
  eco_session $step $corner $mode $input $output
  set input $output
  if {$index == 3} {
    eco_reports slow_repair $input
  }
}
eco_reports hold_repair $input

# Legalization
# Only new and resized cells may move: every other cell is LOCKED around detailed_placement, and PLACED
# again after it.
read_db $input
set block [ord::get_db_block]
set original [eco_router_pins]
set router_db [odb::dbDatabase_create]
odb::read_db $router_db $router_result
set router_block [[$router_db getChip] getBlock]
set locked {}
set moved 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set before [$router_block findInst [$inst getName]]
  if {$before ne "NULL" && [[$before getMaster] getName] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    incr moved
  }
}
odb::dbDatabase_destroy $router_db
puts "eco legalizing $moved new or resized cells, [llength $locked] locked"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wiring of the changed nets
# An incremental global route on a database read from disk has no routes to start from: it gives the new
# nets no guides and leaves the changed ones on their old guides. So the global route runs again in full,
# with the route stage's layers and adjustments, and detailed routing keeps the wires of unchanged nets.
set dropped [eco_drop_changed_wires $block $original]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [dict exists $::router_unwired [$net getName]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "eco routing: $dropped more nets dropped after legalization, $unrouted nets to route"
source $::env(FASTROUTE_TCL)
source $::env(FLOW_LIB)/global_route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_connect

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
# repair_antennas returns true even when it finds nothing to repair, so check_antennas decides each round.
detailed_route {*}$drt_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

eco_reports routed_again $::env(RESULTS_DIR)/5_route.odb
puts "eco stage: [expr {[clock seconds] - $stage_start}] s"
