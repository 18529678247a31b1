Run mem-branch-04: the ECO's engine input step, every check passing
===================================================================

The top of run mem-branch-03 was taken through the ECO again with its new step for engine inputs
(flow/demmin_chip/eco.tcl, commit b259b98), then through the finish stage, with ``make chip-finish`` at 8 threads on
the router's result of mem-branch-03. Then, as in mem-branch-03:

.. code-block:: text

   make chip-sealed-gds
   signoff run signoff/demmin_chip.toml --record
   make <each own check> and <each own check>-fails, three at a time
   make handoff HANDOFF_RUN=mem-branch-04
   make pad-list PAD_LIST_RUN=mem-branch-04; make floorplan-record FLOORPLAN_RUN=mem-branch-04; make chip-picture
   signoff run signoff/demmin_chip.toml --release --out (a folder of its own)

The engine's sign-off and release run are those of its layout of make-signoff-03 with its own testbench (run
engine-bench-01, and ``signoff run signoff/lzs_engine.toml --release`` on the same layout: SIGNOFF PASS).

The ECO added one delay cell:

.. code-block:: text

   eco engine input in_data[2]: hold 0.055 ns in the view, sg13g2_dlygate4sd1_1 added
   eco engine input delays: 1

Flat timing now passes in every mode and corner:

.. code-block:: text

   PASS flat_timing func fast_1p32V_m40C setup wns 1.010 tns 0.000, hold wns 0.030 tns 0.000 (51 s)
   PASS flat_timing shift fast_1p32V_m40C setup wns 6.509 tns 0.000, hold wns 0.030 tns 0.000 (48 s)
   PASS flat_timing capture fast_1p32V_m40C setup wns 6.509 tns 0.000, hold wns 0.030 tns 0.000 (51 s)
   PASS flat_timing: 6 sessions

Verdicts
--------

.. code-block:: text

   PASS  clocks       24 of 24 items passed, 197 s
   PASS  ir           2 of 2 items passed, 581 s
   PASS  mutants      2 of 2 items passed, 1011 s
   PASS  lvs          27 of 27 items passed, 2137 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demmin_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

The release runs pass at both levels on this layout: ``signoff run signoff/demmin_chip.toml --release`` gave SIGNOFF
PASS with 31 checks passed, record included (16 of 16 figures within 2% of runs/signoff.csv), and the engine's release
run on its layout gave SIGNOFF PASS with 28 passed.

Every own check and every run of a check on a broken input passed: scan shift at both levels, four-state reset, slot
latency, flat timing, insertion delay, TM2.bR, utilization and density. The hand-off wrote its 23 files, and its
manifest names the checkout as commit 902ee07 with a changed file, which is the ECO script of commit b259b98. The final
database has sha256 24fbbd61864a..., and the figures that runs/signoff.csv now holds moved from mem-branch-03's only
in the fifth digit (cell area 335,181 to 335,196 um2, setup slack +0.50353 to +0.50354 ns, hold slack +0.029544 to
+0.029541 ns).

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - mem-branch-04
   * - setup, func at slow (worst, ``mem_dq[9]`` at its pin); shift and capture
     - +0.504 ns; +2.846 ns
   * - hold, fast (func, shift, capture); func at slow
     - +0.030 ns; +0.093 ns
   * - memory pins at slow, setup and hold (our one-corner sessions on sign-off's SPEF)
     - +0.504 ns (``mem_dq[9]``), +0.446 ns (``mem_dq[0]``)
   * - memory pins at fast, setup and hold
     - +1.010 ns (``mem_dq[3]``), +1.840 ns (``mem_we_n``)
   * - ``core_clk`` port registers from the mean at slow, typical, fast
     - 0.191, 0.102, 0.063 ns of 0.5
   * - ``scan_clk`` port registers from the mean at slow (shift and capture)
     - 0.627 ns of 1.2
   * - clock pin slew at typical
     - 116.2 ps
   * - insertion at slow, ``core_clk`` and ``frame_clk``
     - 1.37 to 2.82 ns, 1.33 to 2.02 ns
   * - power, of it pads, engine and top clock trees
     - 131.4 mW; 78.8, 36.8 and 10.9 mW
   * - IR drop, VDD and VSS
     - 0.339% and 0.332% of 1.2 V, against 2%
   * - logic cells
     - 28,937 (engine 17,779, top 11,158)

Not run here
------------

This layout was not built in one ``make signoff`` call from a clean checkout. Synthesis to placement come from run
mem-branch-02, the clock tree and routing from mem-branch-03, and the ECO and finish stages from this run, each with
inputs equal to those of the flow at commit b259b98. The flow repeated itself byte for byte at 8 threads in runs
make-signoff-02 and -03, but that is not shown for this flow. A run of ``make signoff`` at the commit of these figures
is still needed before release 1.0 is cut.

Run make-signoff-04 later rebuilt this layout in one ``make signoff`` call at commit 0e7184d, with the same databases
byte for byte (runs/make-signoff-04.rst).
