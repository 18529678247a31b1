# Pad ring: 91 pads, one core and one I/O supply pair on each side

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
set die [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die - 2 * $row_start}]
set pad_width $::env(IO_WIDTH)

# Supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# Pad order, west to east on north and south, south to north on east and west
proc bus_pads {port first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names u_pad_${port}_$i
  }
  return $names
}

set north_pads [concat u_pad_iovdd_north [bus_pads mem_addr 0 9] u_pad_vdd_north u_pad_vss_north \
  [bus_pads mem_addr 10 20] u_pad_iovss_north]

set east_pads [concat u_pad_iovdd_east [bus_pads mem_dq 0 7] u_pad_vdd_east u_pad_vss_east \
  [bus_pads mem_dq 8 15] u_pad_mem_fb_clk u_pad_mem_clk u_pad_mem_ce_n u_pad_mem_we_n u_pad_mem_oe_n \
  u_pad_iovss_east]

set south_pads [concat u_pad_iovdd_south u_pad_ring_clk u_pad_ring_in u_pad_ring_load u_pad_ring_out \
  u_pad_rst_n u_pad_test_mode u_pad_scan_en u_pad_fout_ready u_pad_fout_valid \
  u_pad_vdd_south u_pad_core_clk u_pad_vss_south \
  u_pad_fout_sof u_pad_fout_eof [bus_pads fout_data 0 7] u_pad_iovss_south]

set west_pads [concat u_pad_frame_clk u_pad_iovdd_west u_pad_fin_valid u_pad_fin_sof u_pad_fin_eof u_pad_fin_ready \
  [bus_pads fin_data 0 3] u_pad_vdd_west u_pad_vss_west [bus_pads fin_data 4 7] u_pad_iovss_west]

# Each side's pads are spread at an equal whole-micron gap. Where the side is too full for that, pads
# abut and only supply pads get a 2 um filler on each side, because the kit's supply pads break its
# rules where they touch another pad.
proc place_side {row names row_start row_length pad_width} {
  set count [llength $names]
  set spare [expr {$row_length - $count * $pad_width}]
  if {$spare < 0} {
    error "$row: $count pads do not fit in $row_length um"
  }
  set gap [expr {int(floor($spare / ($count + 1)))}]
  set gaps {}
  for {set i 0} {$i < $count} {incr i} {
    set supply [regexp {_(vdd|vss|iovdd|iovss)_} [lindex $names $i]]
    set previous_supply [expr {$i > 0 && [regexp {_(vdd|vss|iovdd|iovss)_} [lindex $names [expr {$i - 1}]]]}]
    if {$gap < 2 && $i > 0 && ($supply || $previous_supply)} {
      lappend gaps 2
    } elseif {$i > 0} {
      lappend gaps $gap
    } else {
      lappend gaps 0
    }
  }
  set used [expr {$count * $pad_width + [tcl::mathop::+ {*}$gaps]}]
  set position [expr {$row_start + int(floor(($row_length - $used) / 2.0))}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$position + [lindex $gaps $i]}]
    place_pad -row $row -location $position [lindex $names $i]
    set position [expr {$position + $pad_width}]
  }
}

place_side IO_NORTH $north_pads $row_start $row_length $pad_width
place_side IO_EAST $east_pads $row_start $row_length $pad_width
place_side IO_SOUTH $south_pads $row_start $row_length $pad_width
place_side IO_WEST $west_pads $row_start $row_length $pad_width

# Corners, fillers and bond pads
place_corners sg13g2_Corner

set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

place_bondpad -bond $::env(IO_BONDPAD_NAME) u_pad_* -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]

# Port pins
# place_bondpad puts each signal port's pin on its bond pad, in TopMetal2, which is kept for power. The pin
# moves to the Metal5 shape of the pad cell's own pad pin, the highest signal layer. A port keeps one pin,
# since a second stops the router's pin access (DRT-0302).
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} continue
  set pad_pin "NULL"
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match u_pad_* [[$iterm getInst] getName]] && [[$iterm getMTerm] getName] eq "pad"} {
      set pad_pin $iterm
    }
  }
  if {$pad_pin eq "NULL"} {
    error "port [$bterm getName] has no pad"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set box [$pad_pin getBBox]
  odb::dbBox_create $bpin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $bpin setPlacementStatus FIRM
  incr moved
}
puts "pads: $moved port pins on Metal5"

remove_io_rows
