# ECO 1 on release 1.0's final database: the EXPANDED_FRAMES counter and its read path
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
set stage_start [clock seconds]

# Net pins before the change
# A net keeps its wires while its pins stay those of the release: the same cells, masters and places.
proc net_pins {block} {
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

# Release cells locked
remove_fillers
set original [net_pins $block]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set released_cells [llength [$block getInsts]]
puts "eco1: [llength $locked] release cells locked"

# Lookup helpers
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco1: no instance $name"
  }
  return $inst
}

proc pin_net {block name pin} {
  set net [[[find_inst $block $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: $name/$pin is unconnected"
  }
  return $net
}

proc new_net {block name {type SIGNAL}} {
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  $net setSigType $type
  return $net
}

proc new_inst {block master name} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cannot create $master $name"
  }
  lappend ::added $inst
  return $inst
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco1: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

set added {}
set ring u_core/u_ring_if
set manager u_core/u_context_manager
set counter $ring/u_expanded_counter

# Counter cells from the patched RTL's netlist
# Synthesis keeps expanded_counter as a module. Its cells come in under their synthesized names below
# the instance's path, and its ports meet the release's nets: the context manager's event flops, and the
# clock, reset and scan enable nets made further down.
set in [open $::env(ECO1_NETLIST)]
set netlist [read $in]
close $in
if {![regexp {\nmodule expanded_counter\(.*?\nendmodule} $netlist module]} {
  error "eco1: no module expanded_counter in $::env(ECO1_NETLIST)"
}

set port_nets [dict create]
dict set port_nets ev_comp_frame [pin_net $block "$manager/ev_comp_frame\$_DFF_PN0_" Q]
for {set bit 0} {$bit < 11} {incr bit} {
  dict set port_nets "ev_in_bytes\[$bit\]" [pin_net $block "$manager/ev_in_bytes\\\[$bit\\\]\$_DFFE_PN0P_" Q]
  dict set port_nets "ev_out_bytes\[$bit\]" [pin_net $block "$manager/ev_out_bytes\\\[$bit\\\]\$_DFFE_PN0P_" Q]
}
for {set bit 0} {$bit < 16} {incr bit} {
  dict set port_nets "count\[$bit\]" [new_net $block "$counter/count\\\[$bit\\\]"]
}
set count_clock [new_net $block "$counter/count_clk" CLOCK]
set reset_pins {}
set scan_enable_pins {}

proc counter_net {block name} {
  set name [string trim $name]
  set name [string trimleft $name \\]
  set name [string trim $name]
  if {[dict exists $::port_nets $name]} {
    return [dict get $::port_nets $name]
  }
  if {$name in {rst_n scan_en core_clk count_clk}} {
    return $name
  }
  if {![regexp {^_[0-9]+_$} $name]} {
    error "eco1: unexpected net $name in expanded_counter"
  }
  set net [$block findNet "$::counter/$name"]
  if {$net eq "NULL"} {
    set net [new_net $block "$::counter/$name"]
  }
  return $net
}

# Cells, with the flops as the scan flop of the rest of the top
# The netlist writes one statement a cell, so the module is read statement by statement.
set flops {}
set gates 0
set gate_pins ""
set event_loads [dict create]
foreach statement [split $module ";"] {
  regsub -all {\(\*[^*]*\*\)} $statement "" statement
  set statement [string trim $statement]
  if {[regexp {^clock_gate\s+u_count_gate\s*\((.*)\)$} $statement - gate_pins]} continue
  if {![regexp {^(sg13g2_\w+)\s+(\S+)\s*\((.*)\)$} $statement - master name pins]} continue
  set flop [string equal $master sg13g2_dfrbpq_1]
  set inst [new_inst $block [expr {$flop ? "sg13g2_sdfrbpq_1" : $master}] \
    "$counter/[string map {[ \\[ ] \\]} [string trimleft $name \\]]"]
  foreach {- pin net_name} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    set net [counter_net $block $net_name]
    if {$net eq "rst_n"} {
      lappend reset_pins [$inst findITerm $pin]
    } elseif {$net eq "count_clk" && $flop && $pin eq "CLK"} {
      continue
    } elseif {$net in {scan_en core_clk count_clk}} {
      error "eco1: $name/$pin on $net; only the clock gate takes the clock and scan enable"
    } else {
      connect $inst $pin $net
      if {[regexp {^ev_} [string trim $net_name]]} {
        dict lappend event_loads [$net getName] [$inst findITerm $pin]
      }
    }
  }
  if {$flop} {
    lappend flops $inst
  } else {
    incr gates
  }
}
if {[llength $flops] != 16} {
  error "eco1: [llength $flops] flops in expanded_counter, not 16"
}
if {$gate_pins eq ""} {
  error "eco1: no clock gate in expanded_counter"
}

# Event nets
# An event flop's net that the counter's loads take over the fanout limit of 8 gets a buffer for them.
set event_buffers 0
foreach {name iterms} $event_loads {
  set net [$block findNet $name]
  if {[loads_of $net] <= 8} continue
  set buffer [new_inst $block sg13g2_buf_2 "eco1_event_buffer_$event_buffers"]
  set buffered [new_net $block "eco1_event_buffer_net_$event_buffers"]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $buffered
  }
  connect $buffer A $net
  connect $buffer X $buffered
  puts "eco1: [llength $iterms] counter loads of $name behind a buffer"
  incr event_buffers
}

# Clock gate
set gate [new_inst $block sg13g2_slgcp_1 "$counter/u_count_gate/u_cell"]
foreach {- port net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $gate_pins] {
  set pin [dict get {clk CLK en GATE test_en SCE gclk GCLK} $port]
  set net [counter_net $block $net]
  if {$port eq "gclk"} {
    if {$net ne "count_clk"} {
      error "eco1: the clock gate drives $net, not count_clk"
    }
    connect $gate GCLK $count_clock
  } elseif {$net eq "scan_en"} {
    lappend scan_enable_pins [$gate findITerm $pin]
  } elseif {$net ne "core_clk"} {
    connect $gate $pin $net
  }
}
puts "eco1: counter of [llength $flops] flops, $gates gates and a clock gate"

# Flops by bit
set flops [lsort -command {apply {{a b} {
  regexp {count\\\[([0-9]+)\\\]} [$a getName] - x
  regexp {count\\\[([0-9]+)\\\]} [$b getName] - y
  expr {$x - $y}
}}} $flops]

# Read path
# The release returns 0 for address 0x00A, so an AND-OR gate in front of each read_data flop adds the
# count where the decode step meets a READ_REG of 0x00A. state[3] is that step's flop in the one-hot
# code of the state machine, and state[2] the DLCI step's. The two are never set together, but
# equivalence compares next states in every code, and the patched RTL's netlist gives the DLCI step
# precedence there (run eco1-02), so the select also needs state[2] at 0. Each term is a register output
# that must be 1 or 0. A register whose net is at the fanout limit lends the output of an inverter that
# it already drives, with the opposite value.
set terms [list [pin_net $block "$ring/state\\\[3\\\]\$_DFF_PN0_" Q] 1 [pin_net $block "$ring/state\\\[2\\\]\$_DFF_PN0_" Q] 0]
foreach {bit value} {0 1 1 0 2 0 3 0} {
  lappend terms [pin_net $block "$ring/opcode\\\[$bit\\\]\$_DFFE_PN0P_" Q] $value
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend terms [pin_net $block "$ring/address\\\[$bit\\\]\$_DFFE_PN0P_" Q] [expr {$bit in {1 3}}]
}

proc term_with_room {net value} {
  if {[loads_of $net] < 8} {
    return [list $net $value]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      set inverted [[$inst findITerm Y] getNet]
      if {[loads_of $inverted] < 8} {
        return [list $inverted [expr {!$value}]]
      }
    }
  }
  error "eco1: [$net getName] is at the fanout limit and drives no inverter with room"
}

set ones {}
set zeros {}
foreach {net value} $terms {
  lassign [term_with_room $net $value] net value
  if {$value} {
    lappend ones $net
  } else {
    lappend zeros $net
  }
}

proc select_gate {block kind inputs} {
  set master sg13g2_${kind}[llength $inputs]_1
  set name eco1_read_select_$::select_gates
  incr ::select_gates
  set inst [new_inst $block $master "$::ring/$name"]
  set net [new_net $block "$::ring/${name}_net"]
  foreach pin {A B C D} input $inputs {
    if {$input ne ""} {
      connect $inst $pin $input
    }
  }
  connect $inst [expr {$kind eq "nor" ? "Y" : "X"}] $net
  return $net
}

# NOR gates of up to four take the terms that must be 0, AND gates of up to four the rest, until four
# new nets are left. The last AND is built twice, for 8 loads each.
set select_gates 0
set groups [expr {([llength $zeros] + 3) / 4}]
set size [expr {([llength $zeros] + $groups - 1) / $groups}]
for {set first 0} {$first < [llength $zeros]} {incr first $size} {
  lappend ones [select_gate $block nor [lrange $zeros $first [expr {$first + $size - 1}]]]
}
while {[llength $ones] > 4} {
  set next {}
  for {set first 0} {$first < [llength $ones]} {incr first 4} {
    set group [lrange $ones $first [expr {$first + 3}]]
    lappend next [expr {[llength $group] == 1 ? [lindex $group 0] : [select_gate $block and $group]}]
  }
  set ones $next
}
set select(0) [select_gate $block and $ones]
set select(1) [select_gate $block and $ones]
puts "eco1: read select of $select_gates gates"

for {set bit 0} {$bit < 16} {incr bit} {
  set flop [find_inst $block "$ring/read_data\\\[$bit\\\]\$_DFFE_PN0P_"]
  set old [[$flop findITerm D] getNet]
  set or_gate [new_inst $block sg13g2_a21o_1 "$ring/eco1_read_data_$bit"]
  set new [new_net $block "$ring/eco1_read_data_${bit}_net"]
  connect $or_gate A1 $select([expr {$bit / 8}])
  connect $or_gate A2 [dict get $port_nets "count\[$bit\]"]
  connect $or_gate B1 $old
  connect $or_gate X $new
  [$flop findITerm D] disconnect
  connect $flop D $new
}

# Clock
# The gate joins the core_clk leaf net of the byte counters' gate, which must have room for one more
# load. The gated clock drives two leaf buffers of 8 flops each, of the master of the byte counters' leaves.
set byte_gate [find_inst $block "$ring/u_byte_counts_gate/u_cell"]
set leaf [[$byte_gate findITerm CLK] getNet]
if {[loads_of $leaf] >= 8} {
  error "eco1: core_clk leaf [$leaf getName] has no room for the gate"
}
connect $gate CLK $leaf
set byte_leaf_buffer [[driver_of [pin_net $block "$ring/in_bytes\\\[0\\\]\$_DFF_PN0_" CLK]] getInst]
set leaf_master [[$byte_leaf_buffer getMaster] getName]
for {set half 0} {$half < 2} {incr half} {
  set buffer [new_inst $block $leaf_master "clkbuf_eco1_expanded_frames_$half"]
  set leaf_net [new_net $block "clknet_eco1_expanded_frames_$half" CLOCK]
  connect $buffer A $count_clock
  connect $buffer X $leaf_net
  foreach flop [lrange $flops [expr {$half * 8}] [expr {$half * 8 + 7}]] {
    connect $flop CLK $leaf_net
    lappend scan_enable_pins [$flop findITerm SCE]
  }
}
puts "eco1: gate on [$leaf getName], two $leaf_master leaves"

# Reset and scan enable drivers
# Three buffers for each group of pins, on the nearest net of its tree, counted up from the first
# IN_BYTES flop's own pin, that has room for three more loads.
proc tree_net {block name pin room} {
  set net [pin_net $block $name $pin]
  while {[loads_of $net] + $room > 8} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "eco1: no net with room for $room loads above $name/$pin"
    }
    set inputs [lmap iterm [[$driver getInst] getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "eco1: [[$driver getInst] getName] is not a buffer of the tree"
    }
    set net [lindex $inputs 0]
  }
  return $net
}

proc drive_pins {block trunk pins label} {
  set count [llength $pins]
  set groups 3
  set size [expr {($count + $groups - 1) / $groups}]
  for {set group 0} {$group < $groups} {incr group} {
    set buffer [new_inst $block sg13g2_buf_2 "eco1_${label}_$group"]
    set net [new_net $block "eco1_${label}_net_$group"]
    connect $buffer A $trunk
    connect $buffer X $net
    foreach iterm [lrange $pins [expr {$group * $size}] [expr {$group * $size + $size - 1}]] {
      $iterm connect $net
    }
  }
  puts "eco1: $count $label pins on three buffers from [$trunk getName]"
}

set first_in_bytes "$ring/in_bytes\\\[0\\\]\$_DFF_PN0_"
drive_pins $block [tree_net $block $first_in_bytes RESET_B 3] $reset_pins reset
drive_pins $block [tree_net $block $first_in_bytes SCE 3] $scan_enable_pins scan_enable

# Scan
# The 16 flops go into the chain in front of the first IN_BYTES flop, bit 0 first.
set in_bytes_flop [find_inst $block $first_in_bytes]
set scan_source [[$in_bytes_flop findITerm SCD] getNet]
[$in_bytes_flop findITerm SCD] disconnect
foreach flop $flops {
  connect $flop SCD $scan_source
  set scan_source [[$flop findITerm Q] getNet]
}
connect $in_bytes_flop SCD $scan_source

# Chain of the counter
# Walked back from the first IN_BYTES flop to a first flop of the release's chain report, through
# lockup latches and the hold buffers of the scan paths.
set in [open $::env(ECO1_START_CHAINS)]
set report [split [string trimright [read $in] \n] \n]
close $in
set firsts {}
foreach line $report {
  if {[regexp {^chain (\d+) length (\d+) first (\S+) } $line - index length first]} {
    dict set firsts $first $index
  }
}
set chain ""
set inst $in_bytes_flop
for {set step 0} {$step < 2000} {incr step} {
  if {[dict exists $firsts [$inst getName]]} {
    set chain [dict get $firsts [$inst getName]]
    break
  }
  set input [$inst findITerm SCD]
  if {$input eq "NULL"} {
    set input [$inst findITerm D]
  }
  if {$input eq "NULL"} {
    set input [$inst findITerm A]
  }
  if {$input eq "NULL" || [$input getNet] eq "NULL" || [driver_of [$input getNet]] eq ""} break
  set inst [[driver_of [$input getNet]] getInst]
}
if {$chain eq ""} {
  error "eco1: the chain of $first_in_bytes was not found"
}
puts "eco1: chain $chain holds the counter's flops"

# Placement
# The new cells start at the middle of the byte counters' flops and are legalized into free sites. Every
# release cell stays locked.
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[regexp "^$ring/(in|out)_bytes.*_DFF_PN0_\$" [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
foreach inst $added {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "eco1: [llength $added] cells added at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"
global_connect
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Fanout
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [loads_of $net] > 8} {
      error "eco1: [$net getName] drives [loads_of $net] loads"
    }
  }
}

# Routing
# The wires of every net whose pins changed are removed. An incremental global route on a database read
# from disk leaves new nets without guides (run eco-01), so the global route runs again in full, with the
# route stage's layers and adjustments, and detailed routing keeps the wires of every other net.
set dropped 0
foreach {name terms} [net_pins $block] {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} continue
  if {![dict exists $original $name] || [dict get $original $name] ne $terms} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
set new_nets 0
foreach {name terms} [net_pins $block] {
  if {![dict exists $original $name]} {
    incr new_nets
  }
}
puts "eco1: wires of $dropped changed nets removed, $new_nets new nets"

source $::env(FASTROUTE_TCL)
source $::env(FLOW_LIB)/global_route.tcl
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_connect

set drt_args [list -output_drc $::env(REPORTS_DIR)/5_eco1_drc.rpt -verbose 1]
if {[info exists ::env(OR_SEED)]} {
  lappend drt_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$drt_args
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  detailed_route {*}$drt_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
if {![design_is_routed -verbose]} {
  error "eco1: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fillers
  }
}
puts "eco1: [expr {[llength [$block getInsts]] - $fillers - $released_cells}] cells more than the release, $fillers filler cells"
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco1 stage: [expr {[clock seconds] - $stage_start}] s"

# Scan chain report
# The release's report with the counter's flops in the chain's length and the flop count
set out [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach line $report {
  if {[regexp "^chain $chain length (\\d+) (.*)$" $line - length rest]} {
    set line "chain $chain length [expr {$length + 16}] $rest"
  } elseif {[regexp {^(clocks \d+ lockups \d+ flops )(\d+)$} $line - head flops_total]} {
    set line "$head[expr {$flops_total + 16}]"
  }
  puts $out $line
}
close $out
