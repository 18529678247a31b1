chip-signoff-03: closing the top's misses class by class
========================================================

Run chip-signoff-02 left the top at SIGNOFF FAIL on eight checks. This record follows the fixes through four routed
tops. Each was judged by ``signoff run --only slack,clocks,electrical`` on the router's result (5_3_fillcell.odb)
before any ECO, and the last one by a full sign-off after the new incremental ECO. The flow reran each time from the
stage whose inputs changed.

Read capture and the board edges
--------------------------------

The locked ``sg13g2_buf_4`` driver put about 10 ns of slew in front of ``mem_dq`` (setup -16.52 ns). The command
accepts ``set_input_transition`` at a port that meets a pad, so every input now gets the board's edge, derived in the
specification (section Board edges). The ``sdc`` check passed with it (35 of 35 items), and the flow's switch that
left ``mem_dq`` undriven is gone, so flow and sign-off time the same path.

The first routed top used 0.5 to 2.0 ns on every input, clocks included. That moved ``mem_clk`` about 1 ns late,
because ``mem_clk`` follows the falling edge of ``core_clk`` and the input pad's falling delay grows with the edge:

.. code-block:: text

   2  232.7840  2.0000  0.0000   5.0000 v core_clk (in)
   2   92.1199  0.3346  2.1593   7.1593 v u_pad_core_clk/p2c (sg13g2_IOPadIn)
   ...
   fail output_hold/func/slow_1p08V_125C: -0.98823 ns, u_core/u_mem_ctrl/g_dq_oe[12].enable_q/Q to mem_dq[12]

The clock pads now take 0.2 to 1.0 ns, a board clock driver's edge, and the enable misses fell to -0.11 ns on the
next top.

Scan order and capture mode
---------------------------

``scan_pins`` now gates ``fin_data`` with ``test_mode`` into the engine, and the top's segments follow the engine's
chains (flow/demmin_chip/scan_segments.tcl). The fin_data paths into the segment heads (-5.95 ns) are gone, the
flow's false path on them went with them, and equivalence now compares the engine's inputs:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed

so the two 'tool:' rows were removed. The capture mode is a sign-off mode at both corners. Crossings needed an entry
for ``rst_n`` in the test modes, where it reaches every flop directly, and lost the entry for a lockup into the
engine's scan inputs, which the new order removed (12 of 12 items).

The segments are cut from an order round the engine, sector by sector (the largest domain) and nearest first (the
others). The serpentine across the die had crossed the engine on every band, with hundreds of hops of about
1,100 um. Now 2,423 of 2,490 hops are under 100 um, and the longest, 1,768 um, joins the two places where the
``mem_fb_clk`` domain's flops sit (the read capture at the east pads and its reset logic beside ``clock_reset``).

Clock tree
----------

The tree builder cannot place a buffer inside the engine, so buffers that belong there stand at its edge, and their
nets run round the engine or 1 mm to their loads. Three fixes went in after the tree (flow/demmin_chip/cts_post.tcl,
clock_detour.tcl) and before global routing (global_route.tcl):

.. list-table::
   :header-rows: 1

   * - Routed top
     - Change
     - Worst clock pin at typical (limit 150 ps)
   * - chip-signoff-02
     -
     - 830 ps on 3 pins, a trunk net round the engine
   * - route 1
     - buffer pairs at the engine's corners for loads that no path reaches past it
     - 385 ps on 4 pins, a buffer 10 um above the engine with loads below it (missed by the test)
   * - route 2
     - the test takes the engine's own outline
     - 205 ps on 3 pins, a frame_clk net 1 mm long
   * - route 3
     - a buffer for each load group over 800 um from its driver
     - 154 ps on 1 pin, a flop on a trunk net 480 um from its buffer
   * - full sign-off 2
     - trunk nets at double width as well as double spacing
     - passed, but only because 36 trunk nets had no parasitics (below); taken out again

``test_mode`` drove 31 loads straight from its pad (1.96 ns of slew against the pad's 1.2 ns), since every SDC holds
it by case analysis and the flow's repair skips it. A buf_16 beside the pad now drives the net.

ECO
---

The ECO is now an incremental edit with sign-off's extraction, one corner and mode a session (runs/eco-01.rst). On
route 3 it took 17 minutes and rerouted 200 nets, and the full sign-off after it read:

.. code-block:: text

   PASS  antenna      (the pending row had nothing left under it)
   FAIL  slack        56 of 60 items passed
           fail output_hold/func/slow_1p08V_125C: -0.19785 ns, g_dq_oe[12].enable_q to mem_dq[12]
   PASS  drc          3 of 4 items passed, 2636 s (the TM1.b row had nothing left under it)
   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed
   FAIL  design       rtl/system_tasks: rtl/lib/sync_bit.v:22 $urandom

The shift and capture hold on the ``fb_request`` crossing (-1.02 ns on the router's result) closed at +0.038 ns,
and the directory path of chip-signoff-02 no longer appears. The ECO held the pad nets, so hold repair could not add
delay in front of the dq enables; it now releases the enable nets for its hold sessions. The random delay of the
synchronizer moved from the RTL into the bench, since the design check allows no system task in the RTL. The sign-off
DRC ran to its end with ``patience = 8`` (2,636 s) and found nothing besides the kit's Pad.fR markers inside the pad
cells; the pad strap that met a core strap of its own net 1.12 um away now joins it (flow/demmin_chip/pdn.tcl).

Not closed by a design change
-----------------------------

Every ``mem_dq`` pad pin carries 10.29 pF at every corner and mode, the locked 10 pF board load plus the pad's own
0.27 pF, while every bidirectional pad of the kit (4, 16 and 30 mA) ends its delay tables at 10 pF. It stays in
signoff/pending. One SRAM output (bank 2 history, A_DOUT[23]) carries 67.9 fF against its 64 fF at slow, because its
read register stands about 250 um away and the ECO's repair leaves a macro's output net alone.

Full sign-off 2: the double-width trunk layout
----------------------------------------------

The last layout of the pass drew the tree's trunk nets at double width and added the ECO's enable delay step (a
delay cell in front of every dq pad short of hold, sized to the middle of its window). The enables came out at
+0.018 ns of hold at slow in the ECO's own report and slack passed in sign-off (57 of 57 items), but the wide wires
broke two other checks:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 36 of 18686 loaded nets have no or partial parasitics (unrouted or open?):
                u_core/mem_fb_clk, u_core/u_mem_rd_fifo/entry_clk\[0\], clknet_0_core_clk_p2c_regs, ...
   FAIL  routing      4 of 9 items passed
           fail opens: 36 of 18772 signal nets open
           fail rules/Min_Area/Metal3: 29 ...

LVS of the sealed GDS then found the same 36 nets in pieces (``net8614 is in 2 pieces, the smallest with
clkbuf_regs_0_core_clk/A``), so the opens are real although the router itself reported no violation: its wide
wires do not reach the pins that they end on. With their parasitics missing, the clean clock slew and slack of this run do not stand, and our flat timing
and insertion checks failed on the same 118 unannotated drivers. The double width was taken out of the flow again.
The enable delay step stays: its sizing rests on the enables' own paths, whose clocks were annotated in this run.

.. list-table::
   :header-rows: 1

   * - Class
     - chip-signoff-02
     - this record
   * - read capture at mem_dq
     - -16.52 ns
     - met (func setup +0.30 ns, full sign-off 1)
   * - fin_data into scan segments
     - -5.95 ns
     - paths gone; equiv and rtl 6 of 6
   * - directory path after the ECO
     - -1.27 ns
     - met
   * - shift and capture hold
     - -0.258 ns
     - +0.036 ns
   * - dq enable setup and hold
     - -0.086 ns setup
     - setup met; hold -0.198 ns at slow (full sign-off 1), +0.018 ns in the ECO's report of full sign-off 2
   * - slew and capacitance inside the core
     - 11 slew, 26 to 30 capacitance pins
     - none, but one SRAM output at 67.9 fF against 64 fF
   * - pad load on mem_dq
     - 10.29 pF against the buf_4's 1.2 pF
     - 10.29 pF against the pad tables' 10 pF (pending)
   * - clock pin slew at typical
     - 830 ps
     - 154 ps on one pin (full sign-off 1)
   * - antenna
     - 1 net
     - none
   * - DRC
     - TM1.b (run stopped by hand)
     - clean, run to its end
   * - ECO
     - full reroute, 48 min
     - 200 nets rerouted, 17 to 18 min

ECO check 3: the committed flow
-------------------------------

The committed ECO (with the enable delay step, single-width trunks) was then run on the route of full sign-off 1,
and sign-off's slack, clocks, electrical, parasitics, routing and antenna checks were run on its result:

.. code-block:: text

   eco enable u_pad_mem_dq_12: hold -0.197 setup 1.124 ns, sg13g2_dlygate4sd3_1 added   (7 enables)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        57 of 57 items passed          setup_slack_ns=0.29955 hold_slack_ns=0.031675
   PASS  routing      6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  clocks       slew/*/typ_1p20V_25C: 154.39 ps on u_core/u_frame_rx/byte_data[3]/CLK
   FAIL  electrical   the 16 mem_dq pad pins and bank 2 history A_DOUT[23] (pending)

Not run in this pass: ``make signoff`` in one call from a clean checkout, and DRC, LVS, IR, gatesim and the other
checks on the layout of ECO check 3 (they last ran on full sign-off 1).
