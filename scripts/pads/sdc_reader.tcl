# SDC reader for the pad list: each SDC runs in a safe interpreter whose SDC commands only record
# what they set on the ports. A command or option that the reader does not know stops the read.

namespace eval sdc {
  variable ports {}
  variable records {}
  variable clock_records {}
}

# Mode commands
proc sdc::read {mode file} {
  variable records
  variable clock_records
  dict set records $mode {}
  dict set clock_records $mode {}
  set child [interp create -safe]
  foreach command {
    get_ports get_clocks get_pins get_cells get_nets all_inputs all_outputs all_clocks get_full_name
    create_clock create_generated_clock set_input_delay set_output_delay set_load set_driving_cell
    set_input_transition set_case_analysis set_max_delay set_min_delay set_false_path
    set_multicycle_path set_clock_uncertainty set_propagated_clock set_timing_derate set_clock_groups
    set_clock_latency set_clock_transition set_max_transition set_max_capacitance set_max_fanout
  } {
    interp alias $child $command {} sdc::$command $mode
  }
  set channel [open $file]
  set text [::read $channel]
  close $channel
  if {[catch {$child eval $text} message options]} {
    set line ""
    regexp {\(line (\d+)\)} [dict get $options -errorinfo] -> line
    interp delete $child
    error "[file tail $file] line $line: $message"
  }
  interp delete $child
}

proc sdc::options {command arguments valued flags} {
  set options [dict create]
  set positional {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {[string match -* $word] && ![string is double -strict $word]} {
      set name [string range $word 1 end]
      if {$name in $valued} {
        dict set options $name [lindex $arguments [incr i]]
      } elseif {$name in $flags} {
        dict set options $name 1
      } else {
        error "$command: option $word is not read by the pad list"
      }
    } else {
      lappend positional $word
    }
  }
  return [list $options $positional]
}

# Object queries
proc sdc::match_ports {pattern} {
  variable ports
  set names [dict keys $ports]
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found [lsearch -all -inline -glob $names $glob]
  if {$found eq {} && ![string match {*\[*} $pattern]} {
    set found [lsearch -all -inline -glob $names "$glob\\\[*\\\]"]
  }
  return $found
}

proc sdc::objects {kind words} {
  set found {}
  foreach word [concat {*}$words] {
    if {[regexp {^(port|clock|pin|cell|net):(.*)$} $word -> type name]} {
      if {$type ne $kind} {
        error "a $type is given where a $kind is expected"
      }
      lappend found $name
    } else {
      lappend found $word
    }
  }
  return $found
}

proc sdc::get_ports {mode args} {
  lassign [options get_ports $args {} {quiet regexp nocase}] options patterns
  set found {}
  foreach pattern [objects port $patterns] {
    set matched [match_ports $pattern]
    if {$matched eq {}} {
      error "get_ports: no port matches $pattern"
    }
    lappend found {*}[lmap name $matched {string cat port: $name}]
  }
  return $found
}

proc sdc::get_clocks {mode args} {
  variable clock_records
  lassign [options get_clocks $args {} {quiet}] options patterns
  set found {}
  foreach pattern [objects clock $patterns] {
    set matched [lsearch -all -inline -glob [dict keys [dict get $clock_records $mode]] $pattern]
    if {$matched eq {}} {
      error "get_clocks: no clock matches $pattern"
    }
    lappend found {*}[lmap name $matched {string cat clock: $name}]
  }
  return $found
}

foreach kind {pin cell net} {
  proc sdc::get_${kind}s {mode args} [format {
    lassign [options get_%1$ss $args {hierarchical} {quiet hierarchical}] options patterns
    return [lmap name [concat {*}$patterns] {string cat %1$s: $name}]
  } $kind]
}

proc sdc::all_inputs {mode args} {
  variable ports
  lassign [options all_inputs $args {} {no_clocks}] options
  set found {}
  dict for {name direction} $ports {
    if {$direction in {INPUT INOUT}} {
      lappend found "port:$name"
    }
  }
  return $found
}

proc sdc::all_outputs {mode args} {
  variable ports
  options all_outputs $args {} {}
  set found {}
  dict for {name direction} $ports {
    if {$direction in {OUTPUT INOUT}} {
      lappend found "port:$name"
    }
  }
  return $found
}

proc sdc::all_clocks {mode args} {
  variable clock_records
  return [lmap name [dict keys [dict get $clock_records $mode]] {string cat clock: $name}]
}

proc sdc::get_full_name {mode object} {
  regsub {^(port|clock|pin|cell|net):} $object {} name
  return $name
}

# Records
proc sdc::set_port {mode port key value} {
  variable records
  dict set records $mode $port $key $value
}

proc sdc::get {mode port key} {
  variable records
  if {[dict exists $records $mode $port $key]} {
    return [dict get $records $mode $port $key]
  }
  return ""
}

proc sdc::clocks {mode} {
  variable clock_records
  return [dict get $clock_records $mode]
}

# A port is timed in a mode when a clock, delay, case or exception names it, not only a driver or load
proc sdc::timed {mode port} {
  variable records
  variable clock_records
  dict for {name clock} [dict get $clock_records $mode] {
    if {$port in [dict get $clock ports]} {
      return 1
    }
  }
  if {![dict exists $records $mode $port]} {
    return 0
  }
  foreach key [dict keys [dict get $records $mode $port]] {
    if {$key ni {driver load load_min transition_min transition_max}} {
      return 1
    }
  }
  return 0
}

# Bits of one bus are written as one bus range
proc sdc::port_groups {names} {
  set buses [dict create]
  set single {}
  foreach name $names {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      dict lappend buses $base $index
    } else {
      lappend single "``$name``"
    }
  }
  set groups {}
  dict for {base indices} $buses {
    set indices [lsort -integer $indices]
    if {[llength $indices] == [lindex $indices end] - [lindex $indices 0] + 1} {
      lappend groups "``$base\[[lindex $indices end]:[lindex $indices 0]\]``"
    } else {
      lappend groups {*}[lmap index $indices {string cat ``$base\[$index\]``}]
    }
  }
  return [join [concat $groups $single] ", "]
}

# Clocks
proc sdc::create_clock {mode args} {
  variable clock_records
  lassign [options create_clock $args {name period waveform comment} {add}] options sources
  if {![dict exists $options period]} {
    error "create_clock: no -period"
  }
  set ports [objects port $sources]
  set name [expr {[dict exists $options name] ? [dict get $options name] : [lindex $ports 0]}]
  dict set clock_records $mode $name [dict create period [dict get $options period] ports $ports \
    generated 0 master "" invert 0]
  return "clock:$name"
}

proc sdc::create_generated_clock {mode args} {
  variable clock_records
  lassign [options create_generated_clock $args \
    {name source divide_by multiply_by duty_cycle edges edge_shift master_clock comment} \
    {invert add combinational}] options targets
  if {![dict exists $options source]} {
    error "create_generated_clock: no -source"
  }
  set source [lindex [objects port [list [dict get $options source]]] 0]
  set master ""
  dict for {name clock} [dict get $clock_records $mode] {
    if {$source in [dict get $clock ports] && ![dict get $clock generated]} {
      set master $name
    }
  }
  if {$master eq ""} {
    error "create_generated_clock: no clock on $source"
  }
  set period [dict get [dict get $clock_records $mode $master] period]
  if {[dict exists $options divide_by]} {
    set period [expr {$period * [dict get $options divide_by]}]
  }
  if {[dict exists $options multiply_by]} {
    set period [expr {double($period) / [dict get $options multiply_by]}]
  }
  set ports [objects port $targets]
  set name [expr {[dict exists $options name] ? [dict get $options name] : [lindex $ports 0]}]
  dict set clock_records $mode $name [dict create period $period ports $ports generated 1 master $master \
    invert [dict exists $options invert]]
  return "clock:$name"
}

# Port delays
proc sdc::port_delay {mode kind command arguments} {
  lassign [options $command $arguments {clock reference_pin} \
    {min max rise fall clock_fall add_delay network_latency_included source_latency_included}] options positional
  lassign $positional value objects
  if {![dict exists $options clock]} {
    error "$command: no -clock"
  }
  if {[dict exists $options reference_pin]} {
    error "$command: -reference_pin is not read by the pad list"
  }
  set clock [lindex [objects clock [list [dict get $options clock]]] 0]
  set bounds {}
  foreach bound {min max} {
    if {[dict exists $options $bound]} {
      lappend bounds $bound
    }
  }
  if {$bounds eq {}} {
    set bounds {min max}
  }
  foreach port [objects port $objects] {
    foreach bound $bounds {
      set delays {}
      if {[dict exists $options add_delay]} {
        foreach item [get $mode $port ${kind}_$bound] {
          if {[lindex $item 0] ne $clock} {
            lappend delays $item
          }
        }
      }
      lappend delays [list $clock $value]
      set_port $mode $port ${kind}_$bound $delays
    }
  }
}

proc sdc::set_input_delay {mode args} {
  port_delay $mode input set_input_delay $args
}

proc sdc::set_output_delay {mode args} {
  port_delay $mode output set_output_delay $args
}

# Board drivers and loads
proc sdc::set_load {mode args} {
  lassign [options set_load $args {} {pin_load wire_load min max subtract_pin_load}] options positional
  lassign $positional value objects
  set keys {load load_min}
  if {[dict exists $options min] && ![dict exists $options max]} {
    set keys {load_min}
  } elseif {[dict exists $options max] && ![dict exists $options min]} {
    set keys {load}
  }
  foreach port [objects port $objects] {
    foreach key $keys {
      set_port $mode $port $key $value
    }
  }
}

proc sdc::set_driving_cell {mode args} {
  lassign [options set_driving_cell $args \
    {lib_cell library pin from_pin multiply_by input_transition_rise input_transition_fall} \
    {rise fall min max dont_scale no_design_rule}] options positional
  if {![dict exists $options lib_cell]} {
    error "set_driving_cell: no -lib_cell"
  }
  foreach port [objects port $positional] {
    set_port $mode $port driver [dict get $options lib_cell]
  }
}

proc sdc::set_input_transition {mode args} {
  lassign [options set_input_transition $args {} {rise fall min max}] options positional
  lassign $positional value objects
  set bounds {}
  foreach bound {min max} {
    if {[dict exists $options $bound]} {
      lappend bounds $bound
    }
  }
  if {$bounds eq {}} {
    set bounds {min max}
  }
  foreach port [objects port $objects] {
    foreach bound $bounds {
      set_port $mode $port transition_$bound $value
    }
  }
}

# Case analysis and exceptions
proc sdc::set_case_analysis {mode args} {
  lassign [options set_case_analysis $args {} {}] options positional
  lassign $positional value objects
  foreach word [concat {*}$objects] {
    if {[string match port:* $word]} {
      set_port $mode [get_full_name $mode $word] case $value
    }
  }
}

proc sdc::exception_ports {options key} {
  set found {}
  if {[dict exists $options $key]} {
    foreach word [concat {*}[dict get $options $key]] {
      if {[string match port:* $word]} {
        lappend found [get_full_name {} $word]
      }
    }
  }
  return $found
}

proc sdc::set_max_delay {mode args} {
  lassign [options set_max_delay $args {from to through rise_from fall_from rise_to fall_to comment} \
    {ignore_clock_latency reset_path rise fall}] options positional
  foreach port [concat [exception_ports $options from] [exception_ports $options to]] {
    set_port $mode $port max_delay [lindex $positional 0]
  }
}

proc sdc::set_min_delay {mode args} {
  lassign [options set_min_delay $args {from to through rise_from fall_from rise_to fall_to comment} \
    {ignore_clock_latency reset_path rise fall}] options positional
  foreach port [concat [exception_ports $options from] [exception_ports $options to]] {
    set_port $mode $port min_delay [lindex $positional 0]
  }
}

proc sdc::set_false_path {mode args} {
  lassign [options set_false_path $args {from to through rise_from fall_from rise_to fall_to comment} \
    {setup hold rise fall reset_path}] options positional
  set hold_only [expr {[dict exists $options hold] && ![dict exists $options setup]}]
  foreach port [concat [exception_ports $options from] [exception_ports $options to]] {
    set_port $mode $port [expr {$hold_only ? "no_hold" : "false_path"}] 1
  }
}

# Commands that set nothing the pad list reports
proc sdc::set_multicycle_path {mode args} {
  options set_multicycle_path $args {from to through rise_from fall_from rise_to fall_to comment} \
    {setup hold rise fall start end reset_path}
}

proc sdc::set_clock_uncertainty {mode args} {
  options set_clock_uncertainty $args {from to rise_from fall_from rise_to fall_to} {setup hold rise fall}
}

proc sdc::set_propagated_clock {mode args} {}

proc sdc::set_timing_derate {mode args} {
  options set_timing_derate $args {} {early late cell_delay net_delay cell_check clock data rise fall}
}

proc sdc::set_clock_groups {mode args} {
  options set_clock_groups $args {name group comment} \
    {asynchronous logically_exclusive physically_exclusive allow_paths}
}

proc sdc::set_clock_latency {mode args} {
  options set_clock_latency $args {clock} {source rise fall min max early late}
}

proc sdc::set_clock_transition {mode args} {
  options set_clock_transition $args {} {rise fall min max}
}

foreach command {set_max_transition set_max_capacitance set_max_fanout} {
  proc sdc::$command {mode args} [format {
    options %s $args {} {clock_path data_path rise fall}
  } $command]
}
