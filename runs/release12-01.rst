release12-01: release 1.2 laid out and signed off
=================================================

Release 1.1 had two faults at the pins. A frame whose last byte was taken at the edge where the frame-side reset
asserted, or one edge before, never left the chip and was not counted: ``frame_rx`` registers the byte and then sets
its commit flop, both on the frame-side soft reset, and the input buffer's committed pointer (hard reset) moves only on
the edge after that, so the reset cleared the frame on its way. And a ``READ_DLCI`` during a frame could return the
sequence number from before the frame together with a later ``ENABLE``'s bits (0xA001 where the state after the
activation and the command is 0xA002), because the tag's sequence number and reset bits moved at the commit while
ring commands change the tag at once. The mends are eco/eco2/rtl.patch (commit 12d934a): the sequencer drops
``fin_ready`` at its first edge and resets the frame side from the third edge after, and a compressed frame's
activation writes its sequence number and clears the reset bits in one step. The specification's section Release 1.2
gives the cause and fix of each, and why ``frame_tx`` and the core side have no such gap.

The bench
---------

The testbench patch eco/eco2/bench.patch, written from the interface document, adds a check for each fault to an
existing run. Built on release 1.1's RTL with that bench (``make bench BENCH_SOURCE=`` a copy with release 1.1's rtl/),
both runs fail and the other ten pass:

.. code-block:: text

   FAIL  +test=reset_requests  ERROR 475396.2 ns: DLCI 60 reads a001 after an ENABLE that came after its frame's
                               activation (R = 0, sequence 1), a002 expected
   FAIL  +test=frame_reset     ERROR 446511.5 ns: frame 15 of 45 bytes lost to RESET_FRAME, last byte taken at edge -2
                               from the fall of fin_ready (RX_FRAMES rose by 0)

On release 1.2 all twelve pass (``edges reached -5:1 -4:1 -3:1 -2:1 -1:1 0:1`` in frame_reset), and so do the short
reset and crossing runs in both builds (``make release12-bench-resets``). Sign-off's mutants are 27 of 30 and 18 of
20, and coverage 98.9% of lines and 97.7% of branches, as in release 1.1. A first bench run of the sign-off tool
passed on the wrong RTL: the design description, taken from ECO 1's, named only ECO 1's two files in the patched copy,
so it simulated release 1.1's ``clock_reset``, ``frame_rx`` and ``context_manager``. It now takes every top file from
the copy, and the failing runs above are what showed it.

The layout
----------

``make release12-build FLOW_THREADS=8`` at commit 12d934a ran the top's flow, unchanged since release 1.0, on the
patched copy in 27 minutes: placement 8, detailed routing 10 and the timing ECO 8. Global routing ended with no
overflow and detailed routing with no violation. The timing ECO found the same kind of hold work as in release 1.0
(-0.12 ns at slow and -0.06 ns at fast in func before it, -0.68 ns in shift) and left:

.. code-block:: text

   eco routed_again slow func: setup 0.451 hold 0.124 slew 0 (pads 54) capacitance 0 (pads 54)
   eco routed_again fast func: setup 0.990 hold 0.041 slew 0 (pads 54) capacitance 0 (pads 54)
   eco routed_again slow shift: setup 3.197 hold 0.124 slew 0 (pads 54) capacitance 0 (pads 54)

``signoff run signoff/demmin_chip_release12.toml --record`` then passed in 21 minutes and wrote the figures of
``demmin_chip-release12`` to runs/signoff.csv (commit 3f49bfd):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 23 s
   PASS  electrical   28 of 28 items passed, 47 s
   PASS  slack        57 of 57 items passed, 47 s
   PASS  clocks       24 of 24 items passed, 66 s
   PASS  gatesim      24 of 24 items passed, 192 s
   PASS  ir           2 of 2 items passed, 394 s
   PASS  mutants      2 of 2 items passed, 550 s
   PASS  rtl          6 of 6 items passed, 685 s
   PASS  drc          3 of 3 items passed, 1235 s
   PASS  lvs          27 of 27 items passed, 1236 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demmin_chip-release12: 30 passed; not applicable: frozen, rebuilt, faults, record

The engine's sign-off on this build passed as well (28 checks, record 17 of 17). Every own check ran on the new layout
(``make release12-own-checks``), and each one's run on a broken input failed for the reason put in:

.. code-block:: text

   PASS scan_shift_chip: chains 8 lengths 782,781,781,780,780,780,780,780
   PASS reset_x: 3849 samples from 100 to 12100 ns after rst_n rose, 0 unknown
   PASS slot_latency: hist0=2 hist1=2 hist2=2 head0=2 head1=2 head2=2
   PASS flat_timing func slow_1p08V_125C setup wns 0.339 tns 0.000, hold wns 0.124 tns 0.000
   PASS flat_timing func fast_1p32V_m40C setup wns 0.990 tns 0.000, hold wns 0.041 tns 0.000
   PASS flat_timing shift and capture: setup wns 3.196 at slow, hold wns 0.041 at fast
   PASS insertion_delay func slow_1p08V_125C, 6285 clock pins, core_clk 1.504..2.781 ns, frame_clk 1.339..2.062 ns
   PASS utilization 6_final.odb utilization 62.5%, core 1935.36 x 1935.36 um
   PASS tm2_spacing demmin_chip: 0 places under 5 um over a run of more than 50 um
   density: 0 markers
   -fails: chains 1 and 2 swapped, ring register without reset, an extra slot stage, core_clk at 9 ns, a slow
   tree, an oversized and an oblong core, TM2 lines 3 um apart, and the GDS before fill rejected

The hand-off views of release 1.2 (``make release12-handoff``) were written from this build, 23 files with their
manifest, and the pad list, the floorplan record and the layout picture were generated from this layout.

Release 1.0 in the same build
-----------------------------

The locked copy of ``demmin_core`` now carries the corrected comment on the scan order, and the func SDC's comment on
``mem_clk`` was corrected too, so release 1.0's top synthesized again from changed files. This build, started empty,
rebuilt release 1.0 at 8 threads beside release 1.2: the engine's final database (sha256 c790f5660b91...) and the
top's routed and final database (24fbbd61864a...) equal those of make-signoff-04 and make-signoff-05.

Before and after
----------------

Release 1.1 is run eco1-03. Slacks are sign-off's, over every mode, at the slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (eco1-03)
     - Release 1.2 (release12-01)
   * - Logic cells of the top (sign-off's count)
     - 11,298
     - 11,395
   * - Placed cells of the top, fillers aside
     - 18,857
     - 19,086
   * - Cell area, utilization
     - 337,660 um2, 62.42%
     - 341,307 um2, 62.52%
   * - Setup, func, slow / fast (ns)
     - +0.504 / +1.010
     - +0.451 / +0.990 (``mem_dq[8]``'s enable at its pin)
   * - Hold, func, slow / fast (ns)
     - +0.099 / +0.030
     - +0.124 / +0.041
   * - Setup, shift and capture, slow (ns)
     - +2.820
     - +3.197
   * - Memory pins, setup and hold at slow; at fast (ns)
     - +0.504, +0.446; +1.010, +1.840
     - +0.451, +0.519; +0.990, +1.838
   * - Insertion delay at slow, core_clk; frame_clk (ns)
     - 1.368 to 2.814; 1.332 to 2.030
     - 1.504 to 2.781; 1.339 to 2.062
   * - Scan chains
     - 778 to 780, chain 1 795
     - 780 to 782
   * - Power, IR drop
     - 124.8 mW, 0.339%
     - 125.0 mW, 0.340%
   * - Wire length
     - 1.826 m
     - 1.809 m

Not run or not met
------------------

- The kit's extra DRC rules were not run, because sign-off runs them only for designs under 10,000 cells.

Release run
-----------

``signoff run signoff/demmin_chip_release12.toml --release`` on this build, after the figures were committed:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  lvs          27 of 27 items passed, 1480 s
   PASS  drc          3 of 3 items passed, 1518 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS demmin_chip-release12: 31 passed; not applicable: frozen, rebuilt, faults

The engine's release run on the same build passed too (``SIGNOFF PASS lzs_engine: 28 passed``).
