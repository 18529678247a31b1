make-signoff-03: make signoff at the final commit
=================================================

A clone of commit 90dfa72 with an empty ``build/`` ran ``make signoff FLOW_THREADS=8`` in one call, in 170
minutes. The commit is the fix of make-signoff-02 (runs/make-signoff-02.rst): the scan stitch breaks ties by instance
name, and a flop far out on any clock net that feeds tree buffers moves behind the nearest of them.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed
   PASS chip-build
   FAIL signoff-chip                SIGNOFF FAIL demmin_chip: 28 passed; failed: record; open: electrical
   PASS reset-x, scan-shift-engine, scan-shift-chip, insertion-delay, slot-latency, flat-timing
   PASS tm2-spacing, utilization, chip-density
   PASS every -fails run (8)
   PASS handoff
   make signoff: 170 minutes

The engine's flow took 47 minutes and the top's 62 from synthesis to the sealed GDS (25 of them in detailed routing
and 17 in the ECO). The top's sign-off took 45 minutes, most of it DRC (2,708 s), and our checks with
their runs on broken inputs and the hand-off views 16.

Verdicts
--------

.. code-block:: text

   signoff run signoff/lzs_engine.toml
   SIGNOFF PASS lzs_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults

   signoff run signoff/demmin_chip.toml
   OPEN  electrical   19 of 28 items passed, 105 s
   PASS  slack        57 of 57 items passed, 108 s
   PASS  clocks       24 of 24 items passed, 136 s
   PASS  lvs          27 of 27 items passed, 2162 s
   PASS  drc          3 of 3 items passed, 2708 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL demmin_chip (not signed off): 28 passed; failed: record; open: electrical; not applicable: lock, frozen, rebuilt, faults

The top's failures are the open ``mem_dq`` load (signoff/pending) and the record check, whose figures in
runs/signoff.csv were still those of release-1.0:

.. code-block:: text

   fail excepted_endpoints: 6958, recorded as 6946 (within 0.02)
   fail setup_slack_ns: 0.018012, recorded as 0.32675 (within 0.2)

The new tree moved the worst setup slack, which is the output of the dq enable of ``mem_dq[8]`` to its pad, from
+0.327 to +0.018 ns, and the scan stitch moved the count of endpoints under a timing exception.

The flow repeats
----------------

While this run was going, the same commit's top was built a second time in a separate checkout (``make chip-finish``
and ``make chip-sealed-gds``, 8 threads, on an engine build whose databases and views are byte for byte this run's).
The top's global placement, placed, clock tree, routed and final databases and its final netlist had the same
checksums in both builds (6_final.odb sha256 82f7dcc745de...). The two sealed GDS files differ, and we did not
compare them further. The sign-off command ran on the second build with ``--record`` and gave SIGNOFF OPEN, 28 checks
passed with ``electrical`` open, and wrote the figures into runs/signoff.csv; every one of them equals this run's.
DRC there took 2,464 s. The floorplan record, the pad list and the layout picture were generated from the second
build's final database, and our insertion delay script gave the same report there as in this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.0
     - make-signoff-02
     - make-signoff-03
   * - Setup, func at slow (dq enable output)
     - +0.327 ns
     - +0.190 ns
     - +0.018 ns
   * - Setup between registers, func at slow
     - +2.06 ns
     - +2.01 ns
     - +2.06 ns
   * - Hold, fast
     - +0.027 ns
     - +0.025 ns
     - +0.029 ns
   * - Clock pin slew at typical
     - 104.9 ps
     - 211.05 ps (fail)
     - 118.9 ps
   * - core_clk port registers from their mean
     - 0.49994 ns
     - 0.49357 ns
     - 0.48194 ns
   * - Scan clock port registers from their mean, shift at slow
     - 0.548 ns
     - 0.612 ns
     - 0.580 ns
   * - Insertion delay at slow, core_clk and frame_clk
     - 1.28 to 2.82 ns, 1.35 to 2.07 ns
     - 1.48 to 2.90 ns, 1.39 to 2.11 ns
     - 1.28 to 2.82 ns, 1.42 to 2.13 ns
   * - Scan lockup latches at their opening edge
     - 2.37 to 3.35 ns
     - 2.44 to 3.93 ns
     - 2.43 to 3.73 ns
   * - IR drop, power
     - 0.151%, 108.6 mW
     - 0.151%, 108.8 mW
     - 0.151%, 108.6 mW
   * - DRC and LVS
     - clean
     - clean
     - clean (DRC 2,708 s)

Not run or not met
------------------

- The release runs (``signoff run --release``) were not repeated on this layout. The engine's release fails on the
  mutant bar with the chip bench alone (25 of 30, release-1.0), and the top's release cannot pass while an item is
  open.
- The scan lockup latch ``scan_lockup_5_0`` opens 3.73 ns after the clock pad's falling edge. Our insertion delay
  script lists latches apart and holds only flop and SRAM clock pins to 3.5 ns.
