make-signoff-04: release 1.0
============================

Release 1.0 is the layout that this run built. A clone of commit 0e7184d with an empty ``build/`` ran ``make signoff
FLOW_THREADS=8 HANDOFF_RUN=make-signoff-04`` in one call, in 162 minutes, and every step passed. The sign-off command
then ran with ``--release`` at both levels on the same build, and both passed. Commit 0e7184d changes only documents
and records after commit bc38956, the last one that changes the design, the flow or the checks.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed
   PASS chip-build
   PASS signoff-chip                SIGNOFF PASS demmin_chip: 30 passed
   PASS reset-x, scan-shift-engine, scan-shift-chip, insertion-delay, slot-latency, flat-timing
   PASS utilization, tm2-spacing, chip-density
   PASS every -fails run (8)
   PASS handoff                     23 files of run make-signoff-04 at 0e7184d, with MANIFEST.txt
   make signoff: 162 minutes

The engine's flow took 43 minutes, 34 of them in detailed routing. The top's flow took 64 minutes from synthesis to
the sealed GDS, with 31 in detailed routing and 18 in the ECO. The top's sign-off took 42 minutes, most of it DRC
(2,532 s) and LVS (2,141 s) side by side, and our checks with their runs on broken inputs and the hand-off 13.

The same layout as mem-branch-04
--------------------------------

Every stage's input hash from synthesis to the ECO, at both levels, equals that of the earlier builds: the engine
of make-signoff-03, and the top of runs mem-branch-02 to -04, which was built in steps. The databases that we
compared have the same checksums too: the engine's placed and final databases (the final one sha256 c790f5660b91...)
and the top's floorplan, placed, clock tree, routed and final databases (the final one 24fbbd61864a...). The top's
SPEF differs only in its date line, and its sealed GDS in the dates that the engine's GDS carries, so the finish
stage's input hash (which counts the engine's GDS) differs too. The flow with its memory clock branch and the
ECO's engine input step therefore repeats at 8 threads, as the flow before it did in make-signoff-02 and -03.

The sign-off command compared the figures with runs/signoff.csv, which was written from mem-branch-04, and every one
agreed (record 16 of 16). Our own checks gave the same figures as there: insertion delay 1.367 to 2.815 ns for
core_clk and 1.328 to 2.016 ns for frame_clk at slow, flat timing hold +0.030 ns at fast, chains of 778 to 780 flops.
The pad list, the floorplan record and the layout picture were generated again from this build. Apart from the run
name, the pad list and floorplan record are unchanged, and the picture is byte for byte the same.

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  clocks       24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  lvs          27 of 27 items passed, 2141 s
   PASS  drc          3 of 3 items passed, 2532 s
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS demmin_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

In the clone the lock check found no locked limits beside the checkout to compare with, so it was not applicable.
``signoff lock`` in the working checkout, at the same commit, gave LOCK PASS (0 of 2 locked files missing or
changed).

Release runs
------------

Both release runs ran in the clone, on this run's build, each with a folder of its own, side by side:

.. code-block:: text

   signoff run signoff/lzs_engine.toml --release --out <folder>
   PASS  bench        13 of 13 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  mutants      2 of 2 items passed, 336 s
   PASS  drc          3 of 3 items passed, 625 s
   PASS  record       17 of 17 items passed
   SIGNOFF PASS lzs_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

   signoff run signoff/demmin_chip.toml --release --out <folder>
   PASS  mutants      2 of 2 items passed, 1035 s
   PASS  rtl          6 of 6 items passed, 1631 s
   PASS  lvs          27 of 27 items passed, 2239 s
   PASS  drc          3 of 3 items passed, 2659 s
   PASS  levels       1 of 1 items passed
   PASS  record       16 of 16 items passed
   SIGNOFF PASS demmin_chip: 30 passed; not applicable: lock, frozen, rebuilt, faults

The engine's release took 11 minutes and the top's 50. The top's levels check judged the engine by the engine's
release run. Both reports carry the release flag and list nothing as not run.

The three changes of this release
---------------------------------

The figures before are those of make-signoff-03, the previous ``make signoff`` call. The figures after are this
run's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - make-signoff-03
     - make-signoff-04
   * - ``mem_dq`` pad pin load (electrical)
     - 10.29 pF with every memory line at 10 pF, pending
     - 9.29 pF with 9 pF on the line, passes at every corner and mode
   * - ``mem_clk`` load; delay cells after the forwarding inverter
     - 10 pF; two
     - 13 pF; none
   * - Engine mutants (random and control), with the bench that its release counts
     - 25 of 30 and 15 of 20, chip bench
     - 29 of 30 and 17 of 20, its own bench
   * - Engine coverage, lines and branches
     - by the chip bench
     - 99.5% and 99.6%, its own bench
   * - Power counted at the top; IR drop
     - 108.6 mW; 0.151%
     - 131.4 mW (engine 36.8 mW at its own full-rate workload); 0.339%
   * - Worst setup at the top, func at slow
     - +0.018 ns (a dq enable at its pad)
     - +0.504 ns (``mem_dq[9]`` at its pin)
   * - Memory pins at slow, setup and hold after the ECO
     - +0.018 and +0.035 ns
     - +0.504 and +0.446 ns
   * - Memory pins at fast, setup and hold after the ECO
     - not taken apart
     - +1.010 and +1.840 ns
   * - ``core_clk`` port registers from their mean, slow
     - 0.482 ns of 0.5
     - 0.191 ns
   * - Clock pin slew at typical
     - 118.9 ps
     - 116.2 ps
   * - Insertion at slow, core_clk and frame_clk
     - 1.28 to 2.82 ns, 1.42 to 2.13 ns
     - 1.37 to 2.82 ns, 1.33 to 2.02 ns
   * - Scan lockup latches at their opening edge, slow
     - 2.43 to 3.73 ns
     - 2.43 to 3.14 ns
   * - Hold, fast
     - +0.029 ns
     - +0.030 ns
   * - Top verdict
     - SIGNOFF FAIL (record; electrical open)
     - SIGNOFF PASS

The memory pins at slow in make-signoff-03 are the worst output slacks that sign-off reported on the memory ports
then, which were the dq enables. The memory pin figures of this run are from our one-corner sessions on sign-off's
SPEF, as recorded in mem-branch-04. Before the ECO the memory pins had +0.50 ns of setup and +0.45 ns of hold at slow.

Not run or not met
------------------

- The engine's power at the top is counted from its own full-rate workload (36.4 mW), which overstates the chip at
  its own throughput, where the engine's share was 13.8 mW (runs/engine-bench-01.rst).
- The scan lockup latches are listed but not held to the 3.5 ns insertion limit, which is set for flop and SRAM clock
  pins. The highest, ``scan_lockup_7_1``, opens 3.14 ns after the clock pad's falling edge.
- The kit's extra DRC rules were not run, because sign-off runs them only for designs under 10,000 cells. The 1,090
  Pad.fR markers where a bond pad meets its I/O cell lie inside the kit's cells and are not counted.
- The top's sealed GDS is not byte for byte that of mem-branch-04, since it carries dates. Its databases are.
