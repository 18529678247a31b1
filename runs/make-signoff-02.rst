make-signoff-02: make signoff at the final commit of release 1.0, and a scan stitch that did not repeat
=======================================================================================================

A clone of commit ac67bd3 with an empty ``build/`` ran ``make signoff FLOW_THREADS=8`` in one call, in 159
minutes. The engine came out byte for byte as in make-signoff-01 and passed again. The top did not repeat the final
layout of release 1.0, and its sign-off failed on the clock slew at one flop and on one recorded figure.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed
   PASS chip-build
   FAIL signoff-chip                SIGNOFF FAIL demmin_chip: 27 passed; failed: clocks, record; open: electrical
   PASS reset-x, scan-shift-engine, scan-shift-chip, insertion-delay, slot-latency, flat-timing
   PASS utilization, tm2-spacing, chip-density
   PASS every -fails run (8)
   PASS handoff
   make signoff: 159 minutes

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 211.05 ps (at most 150), u_core/u_bank2/head_read_q$_DFF_PN0_/CLK; 1 of 2505 pins over
   fail slew/shift/typ_1p20V_25C: 211.05 ps (at most 150), u_core/u_bank2/head_read_q$_DFF_PN0_/CLK; 1 of 2505 pins over
   fail slew/capture/typ_1p20V_25C: 211.05 ps (at most 150), u_core/u_bank2/head_read_q$_DFF_PN0_/CLK; 1 of 2505 pins over
   fail excepted_endpoints: 6978, recorded as 6946 (within 0.02)

Why the layout changed
----------------------

Every database of the engine had the checksum of make-signoff-01's, and so had the top's up to the pins' placement.
The top's global placement (3_3_place_gp.odb) differed already, although its log matched line for line and every
cell stood where it had stood. The difference was in the scan nets. Eight flops of the frame output queue
(``u_frame_tx/u_reader/queue_word_0`` and ``queue_word_1``) were stitched in another order:

.. code-block:: text

   make-signoff-02   scan_lockup_7_1_q -> u_core/u_frame_tx/u_reader/queue_word_0[0]/SCD
   make-signoff-01   scan_lockup_7_1_q -> u_core/u_frame_tx/u_reader/queue_word_1[0]/SCD

The smaller clock domains are stitched nearest first (``scan::nearest_path``), and the candidates were sorted by their
object handles before the search, so two flops at the same distance went in the order of their handles. A handle's
text holds a memory address, which changes from one run to the next. From there on the timing repair, the clock
tree and the route all differed. The candidates are now sorted by instance name.

The clock slew miss
-------------------

In this layout the tree builder hung ``u_bank2/head_read_q`` on ``clknet_5_26_0``, a trunk net that also feeds a leaf
buffer and the clock net's repeater ``wire8545``. Its driver stands at (1387, 1765) and the flop at (1916, 1610),
685 um away, where the slew at typical reached 211 ps. The trunk flop step (``clock_trunk_flops``) moved such flops
only on nets with three tree buffers or more, a bound set from the one case it was made for. It now moves every flop
more than 300 um from its driver on a net with any tree buffer, behind the nearest buffer when that buffer is nearer
than the driver. On this run's tree the step then moves three more flops: the one above (to a leaf 49 um away) and
the ``mem_oe_n`` and ``mem_we_n`` pad flops.

The recorded figure ``excepted_endpoints`` counts the endpoints under a timing exception and moved with the stitch.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - make-signoff-02
   * - Setup, func at slow (dq enable output)
     - +0.327 ns
     - +0.190 ns
   * - Hold, fast
     - +0.027 ns
     - +0.025 ns
   * - Clock pin slew at typical
     - 104.9 ps
     - 211.05 ps (fail)
   * - core_clk port registers from their mean
     - 0.49994 ns
     - 0.49357 ns
   * - Insertion delay at slow, core_clk and frame_clk
     - 1.28 to 2.82 ns, 1.35 to 2.07 ns
     - 1.48 to 2.90 ns, 1.39 to 2.11 ns
   * - IR drop, power
     - 0.151%, 108.6 mW
     - 0.151%, 108.8 mW
   * - DRC and LVS
     - clean
     - clean (DRC 2,815 s)

The fix is commit 90dfa72, which make-signoff-03 runs.
