# Pad list of the routed top with the board timing of each mode, written as reStructuredText

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set failures {}
proc fail {message} {
  lappend ::failures $message
}

source [file join [file dirname [info script]] sdc_reader.tcl]

# Inputs
set odb [setting PADS_ODB]
set out [setting PADS_OUT]
set run [setting PADS_RUN]
set sdc_files [dict create]
foreach pair [setting PADS_SDCS] {
  if {![regexp {^([a-z]+)=(.+)$} $pair -> mode file]} {
    error "PADS_SDCS: $pair is not mode=file"
  }
  if {![file readable $file]} {
    error "cannot read $file"
  }
  dict set sdc_files $mode $file
}
foreach mode {func shift} {
  if {![dict exists $sdc_files $mode]} {
    error "PADS_SDCS has no $mode SDC"
  }
}
set test_modes [lsearch -all -inline -not [dict keys $sdc_files] func]

foreach lib [setting PADS_LIBS] {
  read_liberty $lib
}
if {![file readable $odb]} {
  error "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]

# Ports
set port_direction [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {SIGNAL CLOCK}} {
    dict set port_direction [$bterm getName] [$bterm getIoType]
  }
}
set sdc::ports $port_direction

foreach mode [dict keys $sdc_files] {
  if {[catch {sdc::read $mode [dict get $sdc_files $mode]} message]} {
    fail "$mode: $message"
  }
}

# Pads and their sides
# A pad belongs to the die edge nearest its centre. Order runs west to east on the north and south
# sides and south to north on the east and west sides, as the ring was placed.
set die [$block getDieArea]
set pads {}
set placed_ports [dict create]
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} continue
  set name [$inst getName]
  set cell [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "$name is not placed"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    [list north [expr {[$die yMax] - $y}] $x] \
    [list east [expr {[$die xMax] - $x}] $y] \
    [list south [expr {$y - [$die yMin]}] $x] \
    [list west [expr {$x - [$die xMin]}] $y]]
  lassign [lindex [lsort -integer -index 1 $distances] 0] side -> along

  if {$type eq "PAD_POWER"} {
    if {![regexp {IOPad(IOVdd|IOVss|Vdd|Vss)$} $cell -> supply]} {
      fail "$name: cannot tell the supply of $cell"
      continue
    }
    set supply [string toupper $supply]
    set on_supply 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq $supply} {
        set on_supply 1
      }
    }
    if {!$on_supply} {
      fail "$name: no pin on net $supply"
    }
    lappend pads [list $side $along $name $cell supply $supply]
    continue
  }

  set port ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne "pad" || [$iterm getNet] eq "NULL"} continue
    foreach bterm [[$iterm getNet] getBTerms] {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    fail "$name: pad pin reaches no port"
    continue
  }
  set expected [dict get {PAD_INPUT INPUT PAD_OUTPUT OUTPUT PAD_INOUT INOUT} $type]
  if {[dict get $port_direction $port] ne $expected} {
    fail "$port: port is [dict get $port_direction $port], pad $name is $expected"
  }
  if {[dict exists $placed_ports $port]} {
    fail "$port: on pads [dict get $placed_ports $port] and $name"
  }
  dict set placed_ports $port $name
  lappend pads [list $side $along $name $cell signal $port]
}
dict for {port direction} $port_direction {
  if {![dict exists $placed_ports $port]} {
    fail "$port: cannot place the port, no pad reaches it"
  }
}

# Scan chains
# In shift mode every chain element is found from its scan input back to the one element that
# drives it over edges that the case analysis leaves sensitized: a register's output, a port or
# a hardened block's scan output. Walking forward from each input port then gives the chains.
read_sdc [dict get $sdc_files shift]

# Reading one pin's logic value makes the timer propagate the case analysis to every edge.
sta::pin_sim_logic_value [sta::get_port_pin [lindex [get_ports *] 0]]
set block_scan_in scan_in
set block_scan_out scan_out

proc driver_vertex {pin} {
  foreach vertex [$pin vertices] {
    if {[$vertex is_bidirect_driver]} {
      return $vertex
    }
  }
  return [lindex [$pin vertices] 0]
}

proc scan_source {pin} {
  set vertex [lindex [$pin vertices] 0]
  set visited [dict create]
  while {![dict exists $visited $vertex]} {
    dict set visited $vertex 1
    set drivers {}
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "Reg Clk to Q"} {
        $edges finish
        return [$vertex pin]
      }
      if {$role ni {wire combinational "Latch D to Q"} || [$edge sim_timing_sense] eq "none"} continue
      set from [[$edge from] pin]
      if {[lsearch -exact $drivers $from] < 0} {
        lappend drivers $from
      }
    }
    $edges finish
    if {[llength $drivers] == 0} {
      return [$vertex pin]
    }
    if {[llength $drivers] > 1} {
      error "[get_full_name [$vertex pin]] has [llength $drivers] sensitized drivers"
    }
    set vertex [driver_vertex [lindex $drivers 0]]
  }
  error "the path back from [get_full_name $pin] loops"
}

set block_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend block_masters [[$inst getMaster] getName]
  }
}

proc source_key {pin} {
  if {[$pin is_top_level_port]} {
    return "port [get_full_name $pin]"
  }
  if {[get_property [$pin instance] ref_name] in $::block_masters} {
    return "pin [get_full_name $pin]"
  }
  return "inst [get_full_name [$pin instance]]"
}

set scan_inputs {}
set scan_block ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    foreach iterm [$inst getITerms] {
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp "^${block_scan_in}\\\[\\d+\\\]$" $pin_name]} {
        lappend scan_inputs "[$inst getName]/$pin_name"
        set scan_block [$master getName]
      }
    }
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_inputs "[$inst getName]/SCD"
  }
}

set consumers [dict create]
set scan_flops 0
foreach name $scan_inputs {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "scan: no pin $name in the timing graph"
    continue
  }
  set name [get_full_name $pin]
  if {[catch {source_key [scan_source $pin]} key]} {
    fail "scan: $key"
    continue
  }
  dict lappend consumers $key [list scan $name]
  if {[string match */SCD $name]} {
    incr scan_flops
  }
}
dict for {port direction} $port_direction {
  if {$direction ne "OUTPUT"} continue
  if {[catch {source_key [scan_source [sta::get_port_pin [get_ports $port]]]} key]} {
    fail "scan: $key"
    continue
  }
  dict lappend consumers $key [list port $port]
}

proc scan_consumers {key kind} {
  set found {}
  if {[dict exists $::consumers $key]} {
    foreach item [dict get $::consumers $key] {
      if {[lindex $item 0] eq $kind} {
        lappend found [lindex $item 1]
      }
    }
  }
  return $found
}

set chains {}
set chained_flops 0
set scan_use [dict create]
dict for {port direction} $port_direction {
  if {$direction ne "INPUT"} continue
  set first [scan_consumers "port $port" scan]
  if {[llength $first] == 0} continue
  if {[llength $first] > 1} {
    fail "scan: $port starts [llength $first] chains"
    continue
  }
  set before 0
  set after 0
  set block_chain ""
  set key ""
  set endpoint [lindex $first 0]
  set visited [dict create]
  while {1} {
    if {[dict exists $visited $endpoint]} {
      fail "scan: the chain from $port loops at $endpoint"
      break
    }
    dict set visited $endpoint 1
    if {[regexp "^(.+)/${block_scan_in}\\\[(\\d+)\\\]$" $endpoint -> inst chain]} {
      if {$block_chain ne ""} {
        fail "scan: the chain from $port passes the block twice"
        break
      }
      set block_chain $chain
      set key "pin $inst/${block_scan_out}\[$chain\]"
    } else {
      if {$block_chain eq ""} {
        incr before
      } else {
        incr after
      }
      set key "inst [file dirname $endpoint]"
    }
    set next [scan_consumers $key scan]
    if {[llength $next] != 1} break
    set endpoint [lindex $next 0]
  }
  if {[llength $next] > 1} {
    fail "scan: the chain from $port forks after $key"
    continue
  }
  set outputs [scan_consumers $key port]
  if {[llength $outputs] != 1} {
    fail "scan: the chain from $port ends after $key on [llength $outputs] output ports"
    continue
  }
  set output [lindex $outputs 0]
  if {$block_chain eq ""} {
    fail "scan: the chain from $port to $output does not pass the block"
    continue
  }
  lappend chains [list $block_chain $port $before $after $output]
  incr chained_flops [expr {$before + $after}]
  dict set scan_use $port "scan in, chain $block_chain"
  dict set scan_use $output "scan out, chain $block_chain"
}
set chains [lsort -integer -index 0 $chains]
if {$scan_block eq ""} {
  fail "scan: no hardened block with $block_scan_in pins"
}
if {[llength $chains] == 0} {
  fail "scan: no chain from an input port"
}

# Budgets
proc number {value} {
  return [format %.1f [expr {$value == 0 ? 0.0 : $value}]]
}

proc clock_of_port {mode port} {
  dict for {name clock} [sdc::clocks $mode] {
    if {$port in [dict get $clock ports]} {
      return [list $name $clock]
    }
  }
  return {}
}

proc delay_window {mode port kind} {
  foreach bound {min max} {
    set delays($bound) [sdc::get $mode $port ${kind}_$bound]
  }
  if {[llength $delays(min)] == 0 && [llength $delays(max)] == 0} {
    return {}
  }
  foreach bound {min max} {
    if {[llength $delays($bound)] == 0} {
      error "$port: no $bound $kind delay in $mode"
    }
  }
  set windows {}
  foreach item $delays(max) {
    lassign $item clock max
    set min ""
    foreach other $delays(min) {
      if {[lindex $other 0] eq $clock} {
        set min [lindex $other 1]
      }
    }
    if {$min eq ""} {
      error "$port: no min $kind delay against $clock in $mode"
    }
    lappend windows [list $clock $min $max]
  }
  return $windows
}

# Returns clock and budget text of one port in one mode, or raises an error
proc budget {mode port direction} {
  set clock [clock_of_port $mode $port]
  if {$clock ne {}} {
    lassign $clock name definition
    if {[dict get $definition generated]} {
      set text "from [dict get $definition master]"
      if {[dict get $definition invert]} {
        append text ", inverted"
      }
      return [list "$name (out)" $text]
    }
    return [list "$name (clock)" "period [number [dict get $definition period]]"]
  }

  set clocks {}
  set parts {}
  if {$direction in {INPUT INOUT}} {
    set windows [delay_window $mode $port input]
    foreach window $windows {
      lassign $window name min max
      lappend clocks $name
      lappend parts "in [number $min] to [number $max]"
    }
    if {$windows eq {}} {
      set case [sdc::get $mode $port case]
      set bound [sdc::get $mode $port max_delay]
      if {$case ne ""} {
        lappend parts "held at $case"
      } elseif {$bound ne ""} {
        set text "max delay [number $bound]"
        if {[sdc::get $mode $port no_hold] ne ""} {
          append text ", no hold"
        }
        lappend clocks async
        lappend parts $text
      } else {
        error "$port: no input delay in $mode"
      }
    }
  }
  if {$direction in {OUTPUT INOUT}} {
    set windows [delay_window $mode $port output]
    if {$windows eq {}} {
      error "$port: no output delay in $mode"
    }
    foreach window $windows {
      lassign $window name min max
      set period [dict get [dict get [sdc::clocks $mode] $name] period]
      lappend clocks $name
      lappend parts "out [number [expr {-$min}]] to [number [expr {$period - $max}]]\
        (setup [number $max], hold [number [expr {-$min}]])"
    }
  }
  return [list [join [lsort -unique $clocks] ", "] [join $parts ", "]]
}

proc drive_and_load {mode port direction cell} {
  set drive {}
  set load ""
  if {$direction in {OUTPUT INOUT}} {
    if {[regexp {(\d+)mA} $cell -> current]} {
      lappend drive "$current mA"
    } else {
      lappend drive "cannot tell"
    }
    set value [sdc::get $mode $port load]
    if {$value eq ""} {
      error "$port: no load in $mode"
    }
    set scale [expr {[sta::unit_scale capacitance] * 1e12}]
    set load "[number [expr {$value * $scale}]] pF"
    set lightest [sdc::get $mode $port load_min]
    if {$lightest ne "" && $lightest != $value} {
      append load " (hold [number [expr {$lightest * $scale}]] pF)"
    }
  }
  if {$direction in {INPUT INOUT}} {
    set minimum [sdc::get $mode $port transition_min]
    set maximum [sdc::get $mode $port transition_max]
    set driver [sdc::get $mode $port driver]
    set scale [expr {[sta::unit_scale time] * 1e9}]
    if {$minimum ne "" && $maximum ne ""} {
      lappend drive "board edge [number [expr {$minimum * $scale}]] to [number [expr {$maximum * $scale}]] ns"
    } elseif {$driver ne ""} {
      lappend drive "board $driver"
    } else {
      error "$port: no input transition or driving cell in $mode"
    }
  }
  return [list [join $drive ", "] $load]
}

set rows [dict create]
foreach pad [lsort -integer -index 1 $pads] {
  lassign $pad side along name cell kind pin
  if {$kind eq "supply"} {
    dict lappend rows $side [list "``$pin``" $cell supply "" "" "" "" ""]
    continue
  }
  set direction [dict get $port_direction $pin]
  if {[catch {budget func $pin $direction} result]} {
    fail $result
    continue
  }
  lassign $result clock text
  if {[catch {drive_and_load func $pin $direction $cell} result]} {
    fail $result
    continue
  }
  lassign $result drive load

  # Test-mode use: scan ends from the chain walk, the test clock and held pins from the test SDCs.
  # A functional clock that a test mode does not define is not used there.
  set uses {}
  set held {}
  foreach mode $test_modes {
    set clock_definition [clock_of_port $mode $pin]
    set case [sdc::get $mode $pin case]
    if {$clock_definition ne {}} {
      lassign $clock_definition name definition
      if {[dict get $definition generated]} {
        lappend uses "$name, from [dict get $definition master]"
      } else {
        lappend uses "test clock $name"
      }
    } elseif {$case ne ""} {
      dict lappend held $case $mode
    } elseif {[catch {budget $mode $pin $direction} message]} {
      if {[clock_of_port func $pin] ne {} && ![sdc::timed $mode $pin]} {
        lappend uses "not used"
      } else {
        fail $message
      }
    }
  }
  dict for {value modes} $held {
    lappend uses "$value in [join $modes { and }]"
  }
  if {[dict exists $scan_use $pin]} {
    lappend uses [dict get $scan_use $pin]
  }
  if {$uses eq {}} {
    lappend uses "tester timing"
  }
  set short [dict get {INPUT in OUTPUT out INOUT inout} $direction]
  dict lappend rows $side [list "``$pin``" $cell $short $clock $text $drive $load [join [lsort -unique $uses] ", "]]
}

if {[llength $failures] > 0} {
  foreach message $failures {
    puts "FAIL pad-list: $message"
  }
  exit 1
}

# Test-mode timing, grouped by equal budgets
set test_rows {}
foreach mode $test_modes {
  set groups [dict create]
  dict for {port direction} $port_direction {
    if {[clock_of_port $mode $port] ne {} || [sdc::get $mode $port case] ne ""} continue
    if {[catch {budget $mode $port $direction} result]} continue
    dict lappend groups $result $port
  }
  dict for {result ports} $groups {
    lappend test_rows [list $mode [lindex $result 0] [lindex $result 1] [sdc::port_groups $ports]]
  }
}

# Document
proc table {channel widths header rows} {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel "   :widths: [join $widths { }]"
  puts $channel ""
  foreach row [concat [list $header] $rows] {
    set first 1
    foreach field $row {
      puts $channel [format "   %s %s" [expr {$first ? "* -" : "  -"}] $field]
      set first 0
    }
  }
  puts $channel ""
}

set total [llength $pads]
set supplies [llength [lsearch -all -index 4 $pads supply]]
set sdc_names [lmap mode [dict keys $sdc_files] {file tail [dict get $sdc_files $mode]}]
set odb_hash [string range [lindex [exec sha256sum $odb] 0] 0 11]

proc paragraph {channel text} {
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 118} {
      puts $channel $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  puts $channel $line
  puts $channel ""
}

set channel [open $out w]
puts $channel "DEMMIN-LZS pad list"
puts $channel "==================="
puts $channel ""
paragraph $channel "The ring of ``[$block getName]`` has $total pads, [expr {$total - $supplies}] for signals and\
  $supplies for supplies. This list is generated by ``scripts/pads/pad_list.tcl`` (``make pad-list``) from the routed\
  top of run $run (database sha256 $odb_hash...) and the constraints [join $sdc_names {, }], and is not edited by hand."
paragraph $channel "Pads are counted from the west corner on the north and south sides and from the south corner on\
  the east and west sides. Times are in ns at the pin against the rising edge of the clock named. An input given as\
  ``in 2.0 to 11.0`` becomes valid on the board between 2.0 and 11.0 ns after the edge (the minimum and maximum\
  input delay). An output given as ``out 0.0 to 12.0`` may change 0.0 ns after the edge at the earliest and is\
  valid 12.0 ns after it at the latest, which is the setup and hold that the receiver needs (the maximum output\
  delay and the negated minimum). The drive of an input is the board's driver or edge of the constraints, and that\
  of an output is the pad's own. Figures are those of the functional mode, and the last column gives the use in\
  the test modes ([join $test_modes { and }])."
foreach side {north east south west} {
  set title "[string totitle $side] side"
  puts $channel $title
  puts $channel [string repeat - [string length $title]]
  puts $channel ""
  set numbered {}
  set index 1
  foreach row [dict get $rows $side] {
    lappend numbered [concat [list $index] $row]
    incr index
  }
  table $channel {5 14 16 6 14 22 12 6 15} \
    {Order Pin Cell Dir Clock Budget Drive Load "Test mode"} $numbered
}

puts $channel "Scan chains"
puts $channel "-----------"
puts $channel ""
paragraph $channel "The chains were traced in the database with the shift constraints applied, from each scan input\
  port through the elements that drive one another's scan inputs. A chain is numbered by the chain of\
  ``$scan_block`` that it passes, and $chained_flops of the top's $scan_flops scan flops lie on the chains. The\
  block's own chain lengths are not visible at this level."
set chain_rows {}
foreach chain $chains {
  lassign $chain index input before after output
  lappend chain_rows [list $index "``$input``" $before $after "``$output``"]
}
table $channel {10 20 25 25 20} \
  [list Chain "Scan in" "Top flops ahead of the block" "Top flops behind the block" "Scan out"] $chain_rows

puts $channel "Test-mode timing"
puts $channel "----------------"
puts $channel ""
paragraph $channel "The ports below are timed against the test clock in each test mode. Held pins and clocks are\
  listed above."
table $channel {12 16 36 36} {Mode Clock Budget Pins} $test_rows
close $channel
puts "pad-list: $total pads, [llength $chains] scan chains, written $out"
