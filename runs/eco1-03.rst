eco1-03: ECO 1 signed off (release 1.1)
=======================================

The ECO 1 stage of commit 6781233, whose read select takes the DLCI step's flop at 0 (run eco1-02), ran in 27 minutes
at 8 threads on release 1.0's final database, and ``make eco1-build`` then finished it, wrote the GDS and added seal
ring and fill. Detailed routing went from 977 violations to none. ``signoff run signoff/demmin_chip_eco1.toml
--record`` passed in 44 minutes and wrote the figures of ``demmin_chip-eco1`` to runs/signoff.csv (commit 42fec87):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 82 s
   PASS  electrical   28 of 28 items passed, 143 s
   PASS  slack        57 of 57 items passed, 145 s
   PASS  clocks       24 of 24 items passed, 174 s
   PASS  frozen       5 of 5 items passed, 254 s
   PASS  rtl          6 of 6 items passed, 1574 s
   PASS  lvs          27 of 27 items passed, 2222 s
   PASS  drc          3 of 3 items passed, 2652 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demmin_chip-eco1: 31 passed; not applicable: rebuilt, faults, record

Every own check of release 1.0 ran on this layout (``make eco1-own-checks``), and each one's run on a broken input
(``make eco1-own-checks-fails``) failed for the reason put in:

.. code-block:: text

   PASS scan_shift_chip: chains 8 lengths 780,795,779,779,778,778,778,778
   PASS reset_x: 3849 samples from 100 to 12100 ns after rst_n rose, 0 unknown
   PASS slot_latency: hist0=2 hist1=2 hist2=2 head0=2 head1=2 head2=2
   PASS flat_timing func slow_1p08V_125C setup wns 0.339 tns 0.000, hold wns 0.099 tns 0.000
   PASS flat_timing func fast_1p32V_m40C setup wns 1.010 tns 0.000, hold wns 0.030 tns 0.000
   PASS flat_timing shift and capture: setup wns 2.818 at slow, hold wns 0.030 at fast
   PASS insertion_delay func slow_1p08V_125C, 6286 clock pins, core_clk 1.368..2.814 ns, frame_clk 1.332..2.030 ns
   PASS utilization 6_final.odb utilization 62.4%, core 1935.36 x 1935.36 um
   PASS tm2_spacing demmin_chip: 0 places under 5 um over a run of more than 50 um
   density: 0 markers
   -fails: chains 1 and 2 swapped, ring register without reset, an extra slot stage, core_clk at 9 ns, a slow
   tree, an oversized and an oblong core, TM2 lines 3 um apart, and the GDS before fill (99 density markers) rejected

The counter's flops reach their clock 2.033 to 2.041 ns after the pad at the slow corner, beside the byte counters
(up to 2.031 ns), and chain 1 now holds the counter's 16 flops, 795 flops in all against 778 to 780 for the others.
The hand-off views of release 1.1 (``make eco1-handoff``) were written from this build, 23 files with their manifest.
The pad list, the floorplan record and the layout picture were generated again from this layout, since ECO 1 changes
them: the pad list in its chain lengths (2,516 scan flops at the top), the floorplan record in its cell counts, clock
sinks and the new leaf buffers, and the picture in the new cells.

Before and after
----------------

Release 1.0 is run make-signoff-04. Slacks are sign-off's, over every mode, at the slow (1.08 V, 125 C) and fast
(1.32 V, -40 C) corners.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1 (eco1-03)
   * - Logic cells of the top, as synthesized
     - 11,158
     - 11,298 (the patched RTL)
   * - Placed cells of the top, fillers aside
     - 18,703
     - 18,857
   * - Cell area, utilization
     - 335,196 um2, 62.35%
     - 337,660 um2, 62.42%
   * - Setup, func, slow / fast (ns)
     - +0.504 / +1.010
     - +0.504 / +1.010
   * - Hold, func, slow / fast (ns)
     - +0.093 / +0.030
     - +0.099 / +0.030
   * - Setup, shift and capture, slow (ns)
     - +2.846
     - +2.820
   * - Flat timing, func at slow, setup / hold (ns)
     - +0.339 / +0.093
     - +0.339 / +0.099
   * - Insertion at slow, core_clk and frame_clk (ns)
     - 1.367 to 2.815, 1.328 to 2.016
     - 1.368 to 2.814, 1.332 to 2.030
   * - Scan chains
     - 778 to 780
     - 778 to 780, and 795 (chain 1)
   * - Power, of it in the pads
     - 131.4 mW, 78.8 mW
     - 124.8 mW, 72.1 mW
   * - IR drop, top
     - 0.339%
     - 0.339%
   * - Wire length
     - 1,796.5 mm
     - 1,826.3 mm
   * - Cells added, moved, removed, resized
     -
     - 154, 0, 0, 0 (bounds 154, 0, 0, 0)
   * - Nets rerouted
     -
     - 425 (bound 520)
   * - Mutants, random and control; lines and branches
     - 27 of 30 and 17 of 20; 98.9% and 97.7%
     - 27 of 30 and 18 of 20; 98.9% and 97.7%

The power figure moved with the testbench, not the layout: the patched workload run is 505 us long against 445 us, with
the nine frames near the bound after the throughput traffic, so the pads switch less on average (eco1-02).

Not run or not met
------------------

- A ``make signoff`` from a clean checkout of release 1.1, and ``signoff run --release`` on its build, were not part
  of this run.
- No bench run reads ``EXPANDED_FRAMES`` above 265, so bits 9 to 15 of its read path and its wrap are seen only by
  equivalence and the ``rtl`` proof. A read path that returned only bits 8 to 0 at 0x00A passes all twelve runs.
- The frozen comparison does not count the filler cells, which the stage takes out and puts back (99,488 in release
  1.0, 99,271 here).
