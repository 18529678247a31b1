Run mem-branch-02: the first routed top with the memory clock branch
====================================================================

The top of commit a916aaf (the branch with buffers every 200 um, from run mem-branch-01) was taken through routing,
the ECO and the finish stage with ``make chip-finish`` at 8 threads, on the engine of run make-signoff-03, and signed off
with ``signoff run signoff/demmin_chip.toml --record`` after the engine's own sign-off on its new testbench.

Routing and ECO
---------------

Detailed routing took 1,433 s and ended with no violation and no antenna violation. Before the ECO, with the ECO's own
extraction, every memory pin met its budget with room at both corners, and the ECO added no delay cell or buffer to any
dq enable (``eco enable delays: 0``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Memory pins, routed, before the ECO
     - Slow
     - Fast
   * - worst setup
     - +0.37 ns (``mem_dq[8]``)
     - +0.95 ns (``mem_dq[8]``)
   * - worst hold
     - +0.41 ns (``mem_dq[0]``)
     - +1.85 ns (``mem_addr[8]``)

Sign-off
--------

.. code-block:: text

   FAIL  grid         10 of 11 items passed, 97 s
           fail pins: 226 supply pins are on no net of their kind (global_connect ties cells that were added late):
           memory_clock_root/VDD, memory_clock_root/VSS, memory_clock_1/VDD, memory_clock_1/VSS, ...
   FAIL  clocks       23 of 24 items passed, 120 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.70005 ns (at most 0.5),
           u_core/u_mem_ctrl/g_dq_oe[5].enable_q$_DFF_PN0_/CLK at 2.617, mean 1.916; 56 of 56 port registers over
   ERROR ir           0 of 1 items passed, 286 s
           error run: the current of memory_clock_root, memory_clock_1, memory_clock_2 and 110 more cannot be counted,
           since their supply pins are on no supply net

The verdict was SIGNOFF FAIL with 27 checks passed and grid, ir and clocks failed (the record check only wrote the
figures, which were not kept). The electrical check passed, so with 9 pF the ``mem_dq`` pad pins now stay inside their
tables. Slack (setup +0.370 ns, hold +0.032 ns), sdc, constrained, exceptions, equivalence, crossings, bench, gatesim,
coverage, mutants, routing, antenna, DRC (2,676 s), LVS and levels passed too. The power figure rose from 108.6 to
131.95 mW, because the top now counts the engine at the power of the engine's own workload run (36.4 mW, run
engine-bench-01) instead of its share of the chip's workload (13.8 mW).

Two faults of the branch showed. Its buffers are marked dont_touch before the flow ties supply pins, and
``global_connect`` skips dont_touch instances, so none of its 113 buffers had a supply. The flow now ties them with
the flag lifted, as it already did for the cell wrappers. The port register check compares every register on a port
path with the mean clock arrival of all ``core_clk`` registers (1.916 ns at slow), not only with the other port
registers. The branch had been padded to its farthest leaf, 2.9 mm from the pad in stages of 200 um, and its 56 flops
stood 2.52 to 2.62 ns from the pad, all of them more than 0.5 ns after that mean. A buf_16 stage costs about 0.10 ns
beside the next buffer and 0.14 ns with 400 um of wire, so the branch now places its buffers every 400 um (run
mem-branch-03). At the clock tree stage that moved the flops about 0.4 ns earlier (2.46 ns at slow against 2.86 ns,
our own session, estimated wires), with the memory pins at +0.40 ns of setup and +0.37 ns of hold at slow and +0.96 and
+1.71 ns at fast.
