# demmin_chip after the clock tree

set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_clock_reset/.*/u_cell$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "cts: $held clock wrapper cells held again"

# Engine clock
# The tree builder hangs the engine's clock pin on the macro tree, which it balances over all nine SRAMs
# and reaches the engine at about 2.3 ns, so with the engine's own 1.6 ns of tree its flops would see
# about 4 ns from the pad. The pin gets its own buf_16 beside the pad instead.
set engine [$block findInst u_core/u_engine]
set engine_clock [$engine findITerm core_clk]
set pad [$block findInst u_pad_core_clk]
set root_net [[$pad findITerm p2c] getNet]
set tree_net [$engine_clock getNet]

$engine_clock disconnect
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] engine_clock_buffer]
set engine_net [odb::dbNet_create $block engine_clock]
$engine_net setSigType CLOCK
[$buffer findITerm A] connect $root_net
[$buffer findITerm X] connect $engine_net
$engine_clock connect $engine_net
set pin [[$pad findITerm p2c] getBBox]
$buffer setLocation [$pin xMin] [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 5.0]}]
$buffer setPlacementStatus PLACED

# Tree buffers that drove the engine alone are left without a load.
proc drop_idle_clock_buffers {net} {
  while {$net ne "NULL"} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" || [$driver isDoNotTouch] ||
        ![string match clkbuf* [$driver getName]]} {
      return
    }
    set upstream [[$driver findITerm A] getNet]
    puts "cts: [$driver getName] left without a load, removed"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
}
drop_idle_clock_buffers $tree_net

# Memory interface branch
# Stages 400 um apart. A buf_16 stage costs about 0.10 ns at the slow corner beside the next buffer and
# 0.14 ns at 400 um, since the wire's resistance adds little over that length, so a long branch is faster
# with fewer stages. At 200 um the memory pad flops stood 2.62 ns from the pad, 0.70 ns after the mean of
# the core_clk registers, against the 0.5 ns allowed for port registers (run mem-branch-02).
source $::env(CHIP_FLOW)/memory_clock.tcl
set memory_leaves [memory_clock_branch $block 400.0 0.10 0.10]
memory_clock_balance $block $memory_leaves 0.10 1
memory_clock_balance $block $memory_leaves 0.10 2
memory_clock_lag $block $memory_leaves 2
memory_clock_hold $block

source $::env(CHIP_FLOW)/clock_detour.tcl
clock_detours $block 15.0
clock_long_nets $block 800.0 250.0
clock_trunk_flops $block 300.0
test_clock_feeds $block {u_core/u_clock_reset/u_mem_fb_clk_mux/u_cell u_core/u_clock_reset/u_frame_clk_mux/u_cell
  u_core/u_clock_reset/u_ring_clk_mux/u_cell} 600.0

# The memory branch's buffers are dont_touch, which global_connect alone skips
source $::env(FLOW_LIB)/supply.tcl
connect_supplies

source $::env(FLOW_LIB)/post_cts.tcl
