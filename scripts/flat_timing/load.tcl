# Flat session of one mode and corner: both levels' netlists, their parasitics and the top's SDC

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc optional {name} {
  return [expr {[info exists ::env($name)] ? $::env($name) : ""}]
}

proc must_exist {file} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  return $file
}

# Runs a step with its output held back and returns the warnings in it. The output is let go
# before an error is passed on, so that the error can still be printed.
proc quietly {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message options]
  set text [sta::redirect_string_end]
  if {$failed} {
    return -options $options $message
  }
  return [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
}

set top [setting FLAT_TOP]
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set reports [setting FLAT_REPORTS]
file mkdir $reports
set session_failures {}

# Libraries
quietly {
  foreach lib [setting FLAT_LIBS] {
    read_liberty [must_exist $lib]
  }
}

# Netlists
# The top's netlist holds the hardened block as a leaf. The block's own netlist defines that module,
# so the link makes it a hierarchical instance. No Liberty view of the block may be loaded.
foreach line [quietly {
  foreach netlist [setting FLAT_NETLISTS] {
    read_verilog [must_exist $netlist]
  }
  if {![link_design $top]} {
    error "link_design $top failed"
  }
}] {
  # Cells without a module become black boxes, which the check below judges one by one.
  if {![string match "Warning 198:*Creating black box*" $line]} {
    lappend session_failures "link: $line"
  }
}

# Pad nets
# A cell with no timing view is let through only where every net it touches is a port's or joins
# pads alone (bond pads, supply pads). Such nets are not extracted either.
set pad_cells [optional FLAT_PAD_CELLS]
proc pad_net {net} {
  global pad_cells
  foreach pin [get_pins -quiet -of_objects $net] {
    set instance [get_cells -of_objects $pin]
    if {[$instance liberty_cell] eq "NULL"} continue
    if {$pad_cells eq "" || ![string match $pad_cells [get_property $instance ref_name]]} {
      return 0
    }
  }
  return 1
}
set viewless {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] ne "NULL"} continue
  set cell [get_property $instance ref_name]
  set alone 1
  foreach pin [get_pins -quiet -of_objects $instance] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [get_ports -quiet [get_full_name $net]] eq "" && ![pad_net $net]} {
      set alone 0
    }
  }
  if {$alone} {
    dict incr viewless $cell
  } else {
    lappend session_failures "link: no Liberty view of [get_full_name $instance] ($cell)"
  }
}
dict for {cell count} $viewless {
  puts "note: $count instances of $cell, on pad and port nets alone, have no timing view"
}

# Block instance
set block_cell [optional FLAT_BLOCK_CELL]
set block_path ""
if {$block_cell ne ""} {
  set blocks [get_cells -hierarchical -quiet -filter "ref_name == $block_cell"]
  if {[llength $blocks] != 1} {
    error "$top holds [llength $blocks] instances of $block_cell, not one"
  }
  set block_path [get_full_name [lindex $blocks 0]]
  if {[optional FLAT_BLOCK_PATH] ne "" && [optional FLAT_BLOCK_PATH] ne $block_path} {
    error "$block_cell is instance $block_path, not [optional FLAT_BLOCK_PATH]"
  }
  puts "block $block_cell at $block_path"
}

# Parasitics
# A SPEF names flat nets that hold slashes, so its divider is another character. Read against a
# Verilog netlist those slashes come out escaped, as the netlist's own names are.
# The block's file is read once, last, after the top's: a second read with -path adds its capacitance
# to what the first left (every block net came out twice as heavy, and a block path that the block's
# own sign-off meets at +0.34 ns read -3.52 ns), and a read of the top's file after the block's takes
# the block's side of every net across its edge away again. A read without -path replaces.
proc read_parasitics {block} {
  global block_path
  set reads [list "" [setting FLAT_TOP_SPEF]]
  if {$block && $block_path ne ""} {
    lappend reads $block_path [setting FLAT_BLOCK_SPEF]
  }
  return [quietly {
    foreach {path spef} $reads {
      if {$path eq ""} {
        read_spef [must_exist $spef]
      } else {
        read_spef -path $path [must_exist $spef]
      }
    }
  }]
}
foreach line [read_parasitics 0] {
  lappend session_failures "parasitics: $line"
}

# Constraints
# The SDC is read as sign-off reads it: from the repository root, with the tree taken as built and
# sign-off's mode, corner and role variables set. Every real clock is then propagated.
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [lindex [split $corner _] 0]] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd [setting FLAT_ROOT]
foreach line [quietly {
  foreach sdc [setting FLAT_SDC] {
    source [must_exist $sdc]
  }
}] {
  lappend session_failures "sdc: $line"
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# An SDC that asks for clock arrivals leaves reduced nets behind, which a later set_load does not
# reach, so the top's parasitics are read again, and then the block's.
foreach line [read_parasitics 1] {
  lappend session_failures "parasitics: $line"
}

# Annotation
# Drivers that reach no load (unused ports, the tree builder's dummy loads) carry no parasitics, nor
# do pad nets. Every other driver must be annotated in full.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set unannotated_at [lsearch -regexp $annotation {^Found \d+ unannotated drivers}]
set partial_at [lsearch -regexp $annotation {^Found \d+ partially unannotated drivers}]
if {$unannotated_at < 0 || $partial_at < $unannotated_at} {
  error "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [lrange $annotation $unannotated_at+1 end] {
  set driver [string trim $line]
  if {$driver eq "" || [regexp {^Found \d+ partially} $driver]} continue
  set pin [get_pins -quiet $driver]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $driver] ne ""} {
    set net [get_nets -quiet $driver]
  } else {
    error "cannot find unannotated driver '$driver'"
  }
  if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} continue
  if {[pad_net $net]} continue
  lappend bare $driver
}
set stream [open $reports/unannotated.txt w]
puts $stream [join $bare \n]
close $stream
if {[llength $bare]} {
  lappend session_failures "parasitics: [llength $bare] drivers with loads are unannotated or partly annotated\
    ([join [lrange $bare 0 4] {, }])"
}
