# Buffers behind static control pads

# test_mode is held by case analysis in every SDC, so the flow's repair leaves its net alone, and the
# input pad's own output then drives 31 loads across the core (1.96 ns of slew at slow, against the
# pad's 1.2 ns). A buf_16 beside the pad takes the whole net.
set block [ord::get_db_block]
foreach pad_name {u_pad_test_mode} {
  set pad [$block findInst $pad_name]
  if {$pad eq "NULL"} {
    error "pad buffers: no pad $pad_name"
  }
  set pin [$pad findITerm p2c]
  set net [$pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "${pad_name}_buffer"]
  set pad_net [odb::dbNet_create $block "${pad_name}_p2c"]
  $pin disconnect
  $pin connect $pad_net
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $net

  # into the core, level with the pin
  set box [$pin getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [ord::microns_to_dbu 10])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [ord::microns_to_dbu 10])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "pad buffers: $pad_name drives [llength [$net getITerms]] pins through [$buffer getName]"
}
global_connect
