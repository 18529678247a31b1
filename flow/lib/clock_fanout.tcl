# Clock buffers over the fanout limit

# The tree builder can give a root buffer more than eight loads when it clusters a gated net, and the
# kit's Liberty allows eight. Such a buffer gets a copy of itself for each group of up to eight loads,
# placed at the group's centre, so every load of the net sees one more buffer of the same size.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [llength $loads] <= $limit} continue
    set master [[$driver getInst] getMaster]
    if {![regexp {^sg13g2_buf_} [$master getName]]} continue

    # groups of neighbours, by position along x then y
    set keyed {}
    foreach load $loads {
      lassign [[$load getInst] getLocation] x y
      lappend keyed [list $x $y $load]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    set groups [expr {([llength $keyed] + $limit - 1) / $limit}]
    set size [expr {([llength $keyed] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $keyed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name "clkfanout_${added}"
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      foreach member $members {
        set load [lindex $member 2]
        $load disconnect
        $load connect $branch
      }
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $branch
        }
      }
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock fanout: $added buffers added"
}
