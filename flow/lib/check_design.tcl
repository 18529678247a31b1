# Landing checks of a placed database against one mode's SDC

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set libs [expr {[info exists ::env(SLOW_LIBS)] ? $::env(SLOW_LIBS) : "$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"}]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

# Constraints
# Every name in the SDC must match an object, and every endpoint must be constrained.
set sdc $::env(CHECK_SDC)
set mode [lindex [split [file tail $sdc] .] end-1]

sta::redirect_string_begin
set read_error [catch {source $sdc} message]
set read_log [sta::redirect_string_end]
puts $read_log
if {$read_error} {
  fail "$mode: $message"
}
foreach line [split $read_log "\n"] {
  if {[regexp -nocase {not found|no match|matches nothing} $line]} {
    fail "$mode: $line"
  }
}

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
if {[string trim $setup_log] ne ""} {
  fail "$mode: check_setup reports [lindex [split [string trim $setup_log] "\n"] 0]"
} else {
  puts "check constraints $mode: clean"
}

# Supplies
# Every cell's supply pins must sit on a supply net, and each supply net must reach the grid.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "open supply: [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies} {
  fail "$open_supplies supply pins are not on a supply net"
} else {
  puts "check supply pins: all connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    fail "supply [$net getName]: $message"
  } else {
    puts "check power grid [$net getName]: connected"
  }
}

# Macros and placement
set die [$block getDieArea]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    fail "macro $name is not placed"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
}
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
  fail "check_placement finds $violations violations"
} else {
  puts "check placement: legal"
}

set file [open $::env(CHECK_REPORT) w]
puts $file [expr {[llength $failures] ? [join $failures "\n"] : "clean"}]
close $file
if {[llength $failures]} {
  puts "check_design: [llength $failures] failures"
  exit 1
}
puts "check_design: clean"
