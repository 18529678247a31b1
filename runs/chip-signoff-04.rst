chip-signoff-04: flat timing, SRAM read registers, clock slew and the test clock feeds
======================================================================================

Run chip-signoff-03 left four items open besides the ``mem_dq`` pad load: our flat timing at -3.52 ns inside the
engine, one scan lockup latch at 3.60 ns of insertion, 67.9 fF on an SRAM output and 154 ps of clock slew on one flop.
This record follows them through four trial layouts (ECO checks 4 to 7), each built again from the stage whose
inputs changed on the committed engine, and the full run of ``make signoff`` from a clean checkout.

Flat timing read the engine's parasitics twice
----------------------------------------------

The failing path was the engine's own, and the engine's sign-off met it. Read side by side, every net inside the
engine carried about twice the capacitance in our flat session that it carried in the engine's:

.. code-block:: text

   engine sign-off (make flat-timing FLAT_DESIGN=engine)      flat session of the chip
   0.043  0.874  0.848  3.613 ^ u_hash/_2116_/Y (nor3_1)      0.081  1.589  1.469  4.976 ^ .../u_hash/_2116_/Y
   0.063  0.597  0.543  8.853 v u_hash/_1593_/Y (nand2_1)     0.124  1.154  1.012 12.562 v .../u_hash/_1593_/Y
   slack 0.34 (MET)                                          slack -3.522 (VIOLATED)

The session read both parasitics files, then the SDC, then both files again (the SDC leaves reduced nets that a later
``set_load`` does not reach). OpenSTA replaces a net's parasitics when a file is read without ``-path``, but a second
read with ``-path`` adds to what the first left. Reading the top's file after the block's drops the block's side of
every net across its edge instead. We tried every order on the layout of ECO check 3 of chip-signoff-03:

.. list-table::
   :header-rows: 1

   * - Reads before the SDC, after it
     - Func setup at slow
     - Unannotated drivers
   * - top and block, top and block (as it was)
     - -3.522 ns
     - 0
   * - top and block, none
     - +0.300 ns
     - 0
   * - top and block, top
     - +0.300 ns
     - 1,031 (the engine's side of its edge nets)
   * - top, top and block (now)
     - +0.300 ns
     - 0

``scripts/flat_timing/load.tcl`` now reads the top's file first and the block's once, last. All six sessions passed
on that layout (func at slow: setup +0.300 ns and hold +0.032 ns, which are sign-off's own figures), and the run on a
9 ns ``core_clk`` still fails. The engine's insertion delays were inflated the same way: core_clk ranged up to
3.5 ns inside the engine before and 2.67 ns after.

Lockup latches and the insertion limit
--------------------------------------

The 3.60 ns at ``scan_lockup_5_0/GATE_N`` is the latch's opening edge, the falling edge of ``core_clk``. The core_clk
pad's falling delay with the board's 1.0 ns edge is 0.77 ns against 0.22 ns rising:

.. code-block:: text

   0.216    0.216 ^ u_pad_core_clk/p2c (sg13g2_IOPadIn)      rising edge, flops
   0.774    5.774 v u_pad_core_clk/p2c (sg13g2_IOPadIn)      falling edge, lockup latches

The specification's limit is on flop and SRAM clock pins, which all open on the rising edge, so the check now holds
those to 3.5 ns and lists the lockup latches at their opening edge apart, without a limit. On the layout of ECO check 3
it passed at slow (core_clk 1.58 to 2.67 ns, frame_clk 1.35 to 2.03 ns) with the latches at 3.11 to 3.60 ns, and its
run with a late derate of 2 still fails.

ECO check 4: read registers at their SRAMs
------------------------------------------

All 240 SRAM output nets drive only flop D pins. After global placement, ``flow/demmin_chip/sram_flops.tcl`` moves
the 320 read registers to the nearest free spot in front of their pins, and detailed placement legalizes them. On the
old layout those flops stood up to 281 um from their pins (bank 2 history, A_DOUT[0]). The same trial raised the far
clock load rule from 800 to 400 um. The top was built again from placement on the committed engine, through the ECO
(setup +0.320 ns, hold +0.043 ns in the ECO's own sessions), and checked by ``signoff run --only clocks,electrical``
on its 5_route.odb:

.. code-block:: text

   FAIL  electrical   19 of 28 items passed
         fail capacitance/func/slow_1p08V_125C: 16 pins over; worst u_pad_mem_dq_0/pad 1.029e+04 fF (at most 1e+04)
   FAIL  clocks       19 of 24 items passed
         fail slew/func/typ_1p20V_25C: 161.17 ps (at most 150), u_core/u_ctx_drainer/mem_cmd_addr[20]$_DFFE_PN0P_/CLK
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2163 ns (at most 1.2), u_core/u_mem_rd_fifo/capture_q[13]$_DFF_P_/CLK at 3.398, mean 2.182

No SRAM pin is over its limit any more, so only the ``mem_dq`` pads are left in electrical. The 154 ps flop is gone,
but two new misses came with the 400 um rule.

The 161 ps pin hangs on ``clknet_5_16_0_core_clk_p2c_regs``, whose driver stands at the engine's north-west corner.
Its far loads were a pad flop 419 um south and two leaf buffers 1,310 um away past the engine's south-west corner.
One centre for the three fell inside the engine, so the rule skipped the net. The rule now groups far loads within
250 um of the farthest one, so each group gets its own buffer.

In shift mode every domain runs on ``core_clk``. The tree builder had hung the test input of each clock multiplexer
on a core_clk leaf (1.58 ns at slow), behind which the multiplexer and the ``mem_fb_clk`` tree add 1.65 ns, and a far-load buffer
of the 400 um rule added 0.14 ns more to ``capture_q[13]``:

.. code-block:: text

   1.575 ^ clkbuf_leaf_8_core_clk_p2c/X
   2.025 ^ u_core/u_clock_reset/u_mem_fb_clk_mux/u_cell/X (sg13g2_mux2_2)
   3.177 ^ clkfar_14/X
   3.226 ^ u_core/u_mem_rd_fifo/capture_q[13]$_DFF_P_/CLK

Each multiplexer's test input now has its own chain of buffers from the core_clk pad, along the south edge and past
the engine's side, one buffer every 600 um at most (``test_clock_feeds`` in flow/demmin_chip/clock_detour.tcl). The
far-load distance went to 500 um, which still catches the frame_clk net of the 154 ps flop (its loads stood 370 to
560 um from their driver).

ECO check 5: grouped far loads at 500 um, test clock feeds
-----------------------------------------------------------

The clock stage was run again with both changes, and ``signoff run --only clocks`` judged the router's result
(5_3_fillcell.odb). The shift-mode skew was gone, but the 154 ps flop was back and a new miss came in:

.. code-block:: text

   fail port_skew/func/slow_1p08V_125C/core_clk: 0.51299 ns (at most 0.5), u_core/u_mem_ctrl/g_dq_oe[3].enable_q$_DFF_PN0_/CLK at 2.511, mean 1.998; 8 of 56 port registers over
   fail slew/func/typ_1p20V_25C: 155.32 ps (at most 150), u_core/u_frame_rx/byte_data[3]$_DFFE_PN0P_/CLK

A far-load buffer of the 500 um rule stood in front of the dq enable flops (0.32 ns). The frame_clk flop hangs on a
trunk net that feeds six leaf buffers, all 370 to 560 um from its driver, and a buffer for the far ones does not
shorten the wire to the flop itself. The far-load distance went back to 800 um, with the grouping kept, and a flop
hung on a net that feeds at least three tree buffers, more than 300 um from its driver, now moves behind the nearest
of those buffers (``clock_trunk_flops``). Six flops moved. This trial's ECO was stopped.

ECO check 6: trunk flops moved
------------------------------

The router's result passed the clock check (24 of 24 items), and so did the ECO's result:

.. code-block:: text

   slew/func/typ_1p20V_25C pass 104.91 ps (at most 150), u_core/u_mem_rd_fifo/capture_q[0]$_DFF_P_/CLK
   port_skew/func/slow_1p08V_125C/core_clk pass 0.49951 ns (at most 0.5), u_core/u_mem_ctrl/g_dq_oe[3].enable_q$_DFF_PN0_/CLK at 2.495, mean 1.995
   port_skew/shift/slow_1p08V_125C/scan_clk pass 0.54763 ns (at most 1.2), u_core/u_ring_if/command_address[1]$_DFFE_PN0P_/CLK at 1.462, mean 2.01

The core_clk port registers pass with no margin left. The dq enable flops stand behind a repair buffer on a clock
net and a leaf buffer at 2.45 to 2.50 ns, against 2.16 ns in chip-signoff-03, and one enable missed output setup:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.06831 ns (at least 0), u_core/u_mem_ctrl/g_dq_oe[8].enable_q$_DFF_PN0_/Q to mem_dq[8]
     2.4476 ^ u_core/u_mem_ctrl/g_dq_oe[8].enable_q$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)
   1  221.0182    1.3928    1.5609    4.4819 ^ u_delay_mem_dq_oe_8/u_cell/X (sg13g2_dlygate4sd3_1)

Its output hold at slow was +0.83 ns. The enables behind the east SRAM strip keep their flop and delay cell at the
nearest free spot beside the strip, so the delay cell drives up to 221 fF of wire to the pad. The ECO's enable step
now also handles an enable that is short of setup with hold to spare: a buffer beside the driver takes the wire,
``sg13g2_buf_2`` where half the difference of the two slacks is 0.4 ns or more and ``sg13g2_buf_1`` below that.

ECO check 7: enable drive buffers
---------------------------------

The ECO stage alone was run again on the route of ECO check 6. It added a ``sg13g2_buf_2`` behind the delay cell of
``mem_dq[8]``'s enable (hold 0.832 ns, setup -0.068 ns at slow) and delay cells on five enables short of hold, as
before. ``signoff run --only clocks,electrical,slack`` on its result:

.. code-block:: text

   PASS  slack        57 of 57 items passed
   FAIL  electrical   19 of 28 items passed      (the 16 mem_dq pad pins at 10.29 pF, nothing else)
   PASS  clocks       24 of 24 items passed
   figures: period_ns=10 setup_slack_ns=0.32675 hold_slack_ns=0.027287

.. list-table::
   :header-rows: 1

   * - Item
     - chip-signoff-03 (ECO check 3)
     - ECO check 7
   * - setup at slow, func
     - +0.30 ns
     - +0.327 ns
   * - hold, worst over modes and corners
     - +0.032 ns
     - +0.027 ns (shift and capture at fast)
   * - clock pin slew at typical
     - 154.39 ps
     - 104.90 ps
   * - core_clk port registers, spread from their mean
     - 0.367 ns
     - 0.49994 ns (0.5 allowed)
   * - scan clock port registers in shift mode
     - 0.999 ns
     - 0.548 ns (1.2 allowed)
   * - SRAM output load
     - 67.9 fF (64 allowed)
     - within every limit

The core_clk port registers now pass with 0.06 ps to spare. The dq enable flops stand behind a repair buffer on a
clock net and a leaf buffer, about 0.3 ns later than the other memory pad flops, and a tree that balances the port
registers on their own is the next step for them.

The clean ``make signoff`` (make-signoff-01, at the commit before the enable drive step) built exactly the layout of
ECO check 6, and the final layout is ECO check 7 taken through GDS and sign-off. Both are recorded in release-1.0.
