# Clock insertion delay from each clock's pad to every flop and SRAM clock pin, across the hierarchy

set check_name insertion_delay
if {[catch {
  source [file join [file dirname [info script]] load.tcl]
  set limit [setting FLAT_INSERTION_LIMIT]
  set domains [setting FLAT_INSERTION_CLOCKS]
  set_cmd_units -time ns

  # Clock pads
  # Each clock enters on a port, and the pad on that port's net is the start of its tree. Its own
  # delay counts into the latency.
  worst_slack -max
  foreach clock $domains {
    set found [get_clocks -quiet $clock]
    if {$found eq ""} {
      lappend session_failures "$clock: no such clock in $mode"
      continue
    }
    set ports [lmap source [get_property $found sources] { get_full_name $source }]
    set pads {}
    foreach port $ports {
      foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
        if {[string match $pad_cells [get_property [get_cells -of_objects $pin] ref_name]]} {
          lappend pads $pin
        }
      }
    }
    if {[llength $pads] != 1} {
      if {$pad_cells ne ""} {
        lappend session_failures "$clock: [llength $pads] pads on port [join $ports], not one"
      }
      puts "clock $clock from port [join $ports], no pad"
      continue
    }
    set pad_pin [lindex $pads 0]
    set pad [get_cells -of_objects $pad_pin]
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set through [expr {[get_property $output arrival_max_rise] - [get_property $pad_pin arrival_max_rise]}]
    puts [format "clock %s from port %s, pad %s (%s), %.3f ns from %s to %s" $clock [join $ports] \
      [get_full_name $pad] [get_property $pad ref_name] $through [get_full_name $pad_pin] [get_full_name $output]]
  }

  # Clock pins
  set sinks [all_registers -clock_pins]
  foreach memory [get_cells -hierarchical -quiet -filter "ref_name =~ RM_IHPSG13_2P_*"] {
    foreach port {A_CLK B_CLK} {
      lappend sinks [get_pins [get_full_name $memory]/$port]
    }
  }

  # Latency
  # A pin's latency is the late arrival of its active edge less the time of the clock edge that
  # launched it, so an inverted tree counts from the falling edge. Derates are the mode's own.
  set checks {"Reg Clk to Q" "Latch En to Q" setup hold}
  set unclocked {}
  set latencies {}
  set latch_latencies {}
  foreach pin $sinks {
    set vertex [lindex [$pin vertices] 0]
    set edges {}
    set latch 0
    set arcs [$vertex out_edge_iterator]
    while {[$arcs has_next]} {
      set arc [$arcs next]
      if {[$arc role] eq "Latch En to Q"} {
        set latch 1
      }
      if {[$arc role] in $checks} {
        foreach timing [$arc timing_arcs] {
          lappend edges [$timing from_edge_name]
        }
      }
    }
    $arcs finish
    set edges [lsort -unique $edges]
    if {![llength $edges]} {
      set edges {rise fall}
    }
    set latest {}
    foreach edge $edges {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {![string match "*(clock *" $tag]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} $tag -> clock mark]} {
          error "cannot read the clock of path tag '$tag' at [get_full_name $pin]"
        }
        set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
        set latency [expr {([$path arrival] - $launch) * 1e9}]
        if {![dict exists $latest $clock] || $latency > [dict get $latest $clock]} {
          dict set latest $clock $latency
        }
      }
      $paths finish
    }
    if {![dict size $latest]} {
      lappend unclocked [get_full_name $pin]
    }
    dict for {clock latency} $latest {
      if {$latch} {
        dict lappend latch_latencies $clock [list $latency [get_full_name $pin]]
      } else {
        dict lappend latencies $clock [list $latency [get_full_name $pin]]
      }
    }
  }

  # Report
  set figures {}
  set table [open $reports/insertion.rpt w]
  puts $table "# $top, $mode, $corner: late clock latency of each flop and SRAM clock pin, then of each latch enable, ns"
  dict for {clock pins} $latencies {
    set pins [lsort -real -decreasing -index 0 $pins]
    lassign [lindex $pins 0] latest latest_pin
    lassign [lindex $pins end] earliest earliest_pin
    set bound [expr {$clock in $domains ? [format "limit %.3f ns" $limit] : "no limit"}]
    puts [format "%s: %d pins, latency %.3f to %.3f ns, %s, latest %s, earliest %s" $clock [llength $pins] \
      $earliest $latest $bound $latest_pin $earliest_pin]
    foreach entry [lrange $pins 0 9] {
      puts [format "  %.3f %s" {*}$entry]
    }
    foreach entry $pins {
      puts $table [format "%-12s %.3f %s" $clock {*}$entry]
    }
    if {$clock in $domains} {
      set over 0
      foreach entry $pins {
        if {[lindex $entry 0] > $limit} {
          incr over
        }
      }
      if {$over} {
        lappend session_failures [format "%s: %d pins over %.3f ns, latest %.3f ns at %s" $clock $over $limit $latest $latest_pin]
      }
      lappend figures [format "%s %.3f..%.3f ns" $clock $earliest $latest]
    }
  }

  # Latches
  # The requirement holds flop and SRAM clock pins to the limit. The scan lockup latches open on the
  # falling edge, whose latency includes the clock pad's falling delay; they are listed, not held.
  dict for {clock pins} $latch_latencies {
    set pins [lsort -real -decreasing -index 0 $pins]
    puts [format "%s: %d latch enable pins, latency %.3f to %.3f ns at the opening edge, not held to the limit" \
      $clock [llength $pins] [lindex $pins end 0] [lindex $pins 0 0]]
    foreach entry $pins {
      puts [format "  %.3f %s" {*}$entry]
      puts $table [format "%-12s %.3f %s (latch, opening edge)" $clock {*}$entry]
    }
  }
  close $table
  foreach clock $domains {
    if {![dict exists $latencies $clock]} {
      lappend session_failures "$clock reaches no flop or SRAM clock pin"
    }
  }
  if {[llength $unclocked]} {
    lappend session_failures "[llength $unclocked] clock pins reached by no clock ([join [lrange $unclocked 0 4] {, }])"
  }

  set summary [format "%s %s, %d clock pins, %s" $mode $corner [llength $sinks] [join $figures {, }]]
  if {[llength $session_failures]} {
    foreach failure $session_failures {
      puts "problem: $failure"
    }
    puts "FAIL $check_name $summary: [llength $session_failures] problems"
    exit 1
  }
  puts "PASS $check_name $summary"
} message]} {
  puts "FAIL $check_name: cannot run: $message"
  exit 1
}
exit 0
