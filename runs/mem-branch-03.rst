Run mem-branch-03: the memory clock branch at 400 um, signed off
================================================================

The top of commit 902ee07 (the branch with stages 400 um apart and its supplies tied, run mem-branch-02) was built from
the clock tree stage on with ``make chip-finish`` at 8 threads, from the placed database of run mem-branch-02, on the
engine of run make-signoff-03. The engine was signed off on that layout with its own testbench first (``signoff run
signoff/lzs_engine.toml``, SIGNOFF PASS, 28 passed). Then:

.. code-block:: text

   make chip-sealed-gds
   signoff run signoff/demmin_chip.toml --record
   make <each own check> and <each own check>-fails, three at a time
   make handoff HANDOFF_RUN=mem-branch-03
   make pad-list PAD_LIST_RUN=mem-branch-03; make floorplan-record FLOORPLAN_RUN=mem-branch-03; make chip-picture

The final database has sha256 c912c3b33383... (``6_final.odb``).

Verdicts
--------

.. code-block:: text

   PASS  grid         11 of 11 items passed, 83 s
   PASS  electrical   28 of 28 items passed, 112 s
   PASS  slack        57 of 57 items passed, 115 s
   PASS  clocks       24 of 24 items passed, 166 s
   PASS  ir           2 of 2 items passed, 583 s
   PASS  lvs          27 of 27 items passed, 2088 s
   PASS  drc          3 of 3 items passed, 2424 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS demmin_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Every own check and every run of a check on a broken input passed (scan shift at both levels, four-state reset, slot
latency, insertion delay, TM2.bR, utilization, density) except flat timing, and the hand-off wrote its 23 files with
their manifest. Routing ended with no violation, and the ECO added no cell to any dq enable.

Flat timing, which reads both levels' netlists and sign-off's SPEF, missed hold by 0.013 ns at the fast corner in all
three modes, on one path into the engine:

.. code-block:: text

   FAIL flat_timing func fast_1p32V_m40C setup wns 1.010 tns 0.000, hold wns -0.013 tns -0.013: 1 problems
   Startpoint: u_core/u_in_buffer/u_stream/out_data[2]$_DFFE_PN0P_
   Endpoint: u_core/u_engine/in_byte[2]$_DFF_P_

The top's sign-off, which times the engine by its Liberty view, gave the same path +0.055 ns at its pin
``u_core/u_engine/in_data[2]``. In the view the engine's clock tree (0.87 ns from its pin to ``in_byte[2]`` at fast) is
a fixed figure, while the flat run derates it by 5% like any other path, and the difference is about 0.07 ns. The
ECO now gives every engine input with less than 0.12 ns of hold in the view a delay cell in front of the engine's pin
(flow/demmin_chip/eco.tcl). Every engine input keeps over 8 ns of setup at the slow corner. The next run repeats the
ECO with that step.

Before and after
----------------

The three changes against run make-signoff-03, the last full run, and against that run's layout timed with the new
loads (run mem-branch-01). Timing is sign-off's, at the pins, after the ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - make-signoff-03
     - the same layout, new loads
     - mem-branch-03
   * - ``mem_dq`` pad pin load against its tables' 10 pF
     - 10.29 pF, pending
     - 9.29 pF
     - 9.29 pF, electrical passes
   * - memory pins, setup at slow (worst)
     - +0.018 ns (``mem_dq[8]`` enable)
     - +0.677 ns
     - +0.504 ns (``mem_dq[9]``)
   * - memory pins, hold at slow (worst)
     - +0.035 ns (func hold, fast)
     - -0.610 ns (``mem_addr[15]``)
     - +0.446 ns (``mem_dq[0]``)
   * - memory pins, setup and hold at fast (worst)
     - not recorded
     - +1.106, +1.297 ns
     - +1.010, +1.840 ns
   * - ``core_clk`` port registers from the mean, slow
     - 0.482 ns of 0.5
     -
     - 0.191 ns (0.102 typical, 0.063 fast)
   * - insertion, ``core_clk`` at slow
     - 1.28 to 2.82 ns
     -
     - 1.37 to 2.82 ns
   * - engine mutants with the engine's own bench alone
     - 25 of 30, 15 of 20 (chip bench)
     -
     - 29 of 30, 17 of 20 (run engine-bench-01)
   * - engine power, top power
     - 13.8 mW, 108.6 mW
     -
     - 36.4 mW, 131.4 mW

The memory setup and hold figures are from our own one-corner sessions on sign-off's layout and SPEF, and sign-off's
slack check passed at every corner. The top now counts the engine at the power of the engine's own workload, which
compresses without a break, where the chip's workload keeps the engine busy about 8% of the time. The top's IR drop rose
with it, from 0.151% to 0.339% (4.07 mV on VDD, under the engine), against 2%.

Other figures: setup +0.504 ns (func, slow; shift and capture +2.846 ns), hold +0.0295 ns (shift and capture at fast;
func +0.0296 ns at fast and +0.093 ns at slow), clock pin slew 116.2 ps at typical, shift port registers 0.627 ns of
1.2 from their mean, insertion of ``frame_clk`` 1.33 to 2.02 ns at slow, eight scan chains of 778 to 780 flops, chip
mutants 27 of 30 and 17 of 20, chip coverage 98.9% of lines and 97.7% of branches, 28,937 logic cells (engine 17,779,
top 11,158).

Not run here
------------

This top was not built from a clean checkout in one call. Synthesis, floorplan and placement were those of run
mem-branch-02, whose inputs are the same. The release runs and ``make signoff`` are recorded in the runs that follow it.
