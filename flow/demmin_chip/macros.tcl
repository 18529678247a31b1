# SRAM strips along the core's edges with their pins towards the centre, and the engine just east of it

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set center_x [expr {($core_left + $core_right) / 2.0}]
set center_y [expr {($core_bottom + $core_top) / 2.0}]
set channel $::env(CHIP_MACRO_CHANNEL_UM)

# Find the SRAMs by master and name them by role; the hierarchy separator is '/' or '.'
set roles {
  bank0_hist {u_bank0[./]u_hist[./]}
  bank0_head {u_bank0[./]u_head[./]}
  bank1_hist {u_bank1[./]u_hist[./]}
  bank1_head {u_bank1[./]u_head[./]}
  bank2_hist {u_bank2[./]u_hist[./]}
  bank2_head {u_bank2[./]u_head[./]}
  in_buffer {u_in_buffer[./]}
  out_buffer {u_out_buffer[./]}
  directory {u_directory[./]}
}
set srams {}
set engines {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_2P_* $master]} {
    lappend srams [$inst getName]
  } elseif {$master eq "lzs_engine"} {
    lappend engines $inst
  }
}
if {[llength $srams] != 9} {
  error "expected 9 two-port SRAMs, found [llength $srams]"
}
if {[llength $engines] != 1} {
  error "expected one lzs_engine instance, found [llength $engines]"
}
set macro(engine) [lindex $engines 0]
foreach {role pattern} $roles {
  set found [lsearch -all -inline -regexp $srams $pattern]
  if {[llength $found] != 1} {
    error "SRAM role $role ($pattern) matches [llength $found] instances: $found"
  }
  set macro($role) [$block findInst [lindex $found 0]]
  puts "SRAM $role: [lindex $found 0] ([[$macro($role) getMaster] getName])"
}

# Place with the lower-left corner of the rotated outline at x y, on the manufacturing grid
proc place_at {inst orient x y} {
  set grid [[ord::get_db_tech] getManufacturingGrid]
  $inst setOrient $orient
  $inst setLocation 0 0
  set box [$inst getBBox]
  set x_dbu [expr {int(round([ord::microns_to_dbu $x] / double($grid))) * $grid}]
  set y_dbu [expr {int(round([ord::microns_to_dbu $y] / double($grid))) * $grid}]
  $inst setLocation [expr {$x_dbu - [$box xMin]}] [expr {$y_dbu - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
  return [ord::dbu_to_microns [[$inst getMaster] getHeight]]
}

# Every SRAM has its pins on the bottom edge of its LEF, so the orientation picks the side they face:
# R0 south, MX north, R90 east, R270 west.

# North strip: slot 0 history and head, slot 1 history, flush with the top edge
set x $core_left
foreach role {bank0_hist bank0_head bank1_hist} {
  place_at $macro($role) R0 $x [expr {$core_top - [height_of $macro($role)]}]
  set x [expr {$x + [width_of $macro($role)] + $channel}]
}
set north_bottom [expr {$core_top - [height_of $macro(bank0_hist)]}]

# East strip: slot 1 head, slot 2 history and head, from below the north strip down
set y [expr {$north_bottom - $channel}]
foreach role {bank1_head bank2_hist bank2_head} {
  set length [width_of $macro($role)]
  set depth [height_of $macro($role)]
  place_at $macro($role) R270 [expr {$core_right - $depth}] [expr {$y - $length}]
  set y [expr {$y - $length - $channel}]
}
set east_left [expr {$core_right - [height_of $macro(bank1_head)]}]
if {$y + $channel < $core_bottom} {
  error "east SRAM strip runs [expr {$core_bottom - $y - $channel}] um below the core"
}

# West: the input buffer beside the frame input pads, centred on their mean height
set pad_sum 0.0
set pad_count 0
foreach inst [$block getInsts] {
  if {[regexp {^u_pad_fin_data_} [$inst getName]]} {
    set box [$inst getBBox]
    set pad_sum [expr {$pad_sum + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr pad_count
  }
}
set in_length [width_of $macro(in_buffer)]
set in_y [expr {$pad_sum / $pad_count - $in_length / 2.0}]
set in_y [expr {min($in_y, $north_bottom - $channel - $in_length)}]
place_at $macro(in_buffer) R90 $core_left $in_y

# South: the directory towards the ring pads at the west end, the output buffer towards the frame
# output pads as far east as the east strip allows
place_at $macro(directory) MX $core_left $core_bottom
set out_x [expr {$east_left - $channel - [width_of $macro(out_buffer)]}]
place_at $macro(out_buffer) MX $out_x $core_bottom
if {$in_y < $core_bottom + [height_of $macro(directory)] + $channel} {
  error "input buffer overlaps the directory's channel"
}

# Engine: its height centred, and a routing channel between it and the east strip
# The engine's east edge carries the slot pins of bank 1's head table and bank 2, and the east memory pads
# and the bank logic share that side too. With only one 60 um channel there, global routing overflowed by
# about 2,500 tracks along the engine's east edge, so the engine keeps CHIP_ENGINE_EAST_UM from the strip.
# Its centre stays east of the core's.
set engine_width [width_of $macro(engine)]
set engine_height [height_of $macro(engine)]
set engine_x [expr {$east_left - $::env(CHIP_ENGINE_EAST_UM) - $engine_width}]
set engine_y [expr {$center_y - $engine_height / 2.0}]
place_at $macro(engine) R0 $engine_x $engine_y
if {$engine_x + $engine_width / 2.0 < $center_x} {
  error "engine centre west of the core's centre"
}
if {$engine_x < $core_left + [height_of $macro(in_buffer)] + $channel} {
  error "engine reaches into the west strip's channel"
}
if {$engine_y + $engine_height > $north_bottom - $channel} {
  error "engine reaches into the north strip's channel"
}

# Channels stay free for the pad nets: soft blockages keep logic out of them but let repair buffer in them
proc soft_blockage {x1 y1 x2 y2} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  $blockage setSoft
}

foreach {left right} {bank0_hist bank0_head bank0_head bank1_hist} {
  set box_left [$macro($left) getBBox]
  set box_right [$macro($right) getBBox]
  soft_blockage [ord::dbu_to_microns [$box_left xMax]] $north_bottom [ord::dbu_to_microns [$box_right xMin]] $core_top
}
foreach {upper lower} {bank1_head bank2_hist bank2_hist bank2_head} {
  set box_upper [$macro($upper) getBBox]
  set box_lower [$macro($lower) getBBox]
  soft_blockage $east_left [ord::dbu_to_microns [$box_lower yMax]] $core_right [ord::dbu_to_microns [$box_upper yMin]]
}
set box_top [$macro(bank1_head) getBBox]
soft_blockage $east_left [ord::dbu_to_microns [$box_top yMax]] $core_right $north_bottom
set box_dir [$macro(directory) getBBox]
set box_out [$macro(out_buffer) getBBox]
soft_blockage [ord::dbu_to_microns [$box_dir xMax]] $core_bottom [ord::dbu_to_microns [$box_out xMin]] \
  [ord::dbu_to_microns [$box_out yMax]]

foreach role [lsort [array names macro]] {
  set box [$macro($role) getBBox]
  puts [format "placed %-10s %-4s at (%.2f, %.2f) - (%.2f, %.2f)" $role [$macro($role) getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
