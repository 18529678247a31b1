# Setup and hold across the hierarchy in one mode and corner, and the paths through the block's edge

set check_name flat_timing
if {[catch {
  source [file join [file dirname [info script]] load.tcl]
  set_cmd_units -time ns

  # Slack
  # An empty side means that nothing is timed, which is as bad as a violation here.
  set figures {}
  foreach {side check} {max setup min hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {$wns > 1e6} {
      lappend session_failures "$check: no constrained path"
    } elseif {$wns < 0} {
      lappend session_failures [format "%s: wns %.3f ns, tns %.3f ns" $check $wns $tns]
    }
    lappend figures [format "%s wns %.3f tns %.3f" $check $wns $tns]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end > $reports/$check.rpt
    report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $reports/$check.rpt
  }

  # Block boundary
  # With no block, the top's own ports stand for the boundary.
  if {$block_path ne ""} {
    set into [list -through [get_pins -quiet $block_path/* -filter "direction == input"]]
    set out_of [list -through [get_pins -quiet $block_path/* -filter "direction == output"]]
  } else {
    set into [list -from [all_inputs]]
    set out_of [list -to [all_outputs]]
  }
  set boundary $reports/boundary.rpt
  set stream [open $boundary w]
  puts $stream "# $top, $mode, $corner: the 10 worst paths into and out of [expr {$block_path eq "" ? "the top's ports" : $block_path}]"
  close $stream
  foreach {label through} [list into $into "out of" $out_of] {
    foreach {side check} {max setup min hold} {
      sta::redirect_string_begin
      report_checks {*}$through -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack -format summary
      set lines [split [sta::redirect_string_end] \n]
      set stream [open $boundary a]
      puts $stream "\n## $check, $label"
      puts $stream [join [lrange $lines 0 11] \n]
      close $stream
    }
    report_checks {*}$through -path_delay max -group_path_count 1 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 >> $boundary
  }
  set stream [open $boundary]
  puts [read $stream]
  close $stream

  if {[llength $session_failures]} {
    foreach failure $session_failures {
      puts "problem: $failure"
    }
    puts "FAIL $check_name $mode $corner [join $figures {, }]: [llength $session_failures] problems"
    exit 1
  }
  puts "PASS $check_name $mode $corner [join $figures {, }]"
} message]} {
  puts "FAIL $check_name: cannot run: $message"
  exit 1
}
exit 0
