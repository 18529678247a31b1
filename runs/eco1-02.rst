eco1-02: the first complete ECO 1 and its sign-off
==================================================

The ECO 1 stage of commit c366da3 ran in 29 minutes at 8 threads on release 1.0's final database (``make
eco1-layout``), followed by the finishing stage, GDS, seal ring and fill (``make eco1-build``). It added the 154 cells
that the plan derives and found the counter's chain before routing:

.. code-block:: text

   eco1: 5 counter loads of u_core/ev_out_bytes\[2\] behind a buffer
   eco1: counter of 16 flops, 105 gates and a clock gate
   eco1: read select of 7 gates
   eco1: gate on clknet_leaf_2_core_clk_p2c, two sg13g2_buf_16 leaves
   eco1: 17 reset pins on three buffers from net7342
   eco1: 17 scan_enable pins on three buffers from net8234
   eco1: chain 1 holds the counter's flops
   eco1: 154 cells added at (907.095, 935.668) um
   eco1: wires of 58 changed nets removed, 154 new nets

Detailed routing went from 938 violations to none in 25 minutes, as in run eco1-01, and found no antenna violation.

Sign-off
--------

``signoff run signoff/demmin_chip_eco1.toml --record`` (46 minutes) passed 30 checks and failed one:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 256 s
   FAIL  equiv        5 of 6 items passed, 460 s
           fail registers: 16 of 2516 registers' next states differ from the synthesised netlist:
           u_core.u_ring_if.read_data[0], u_core.u_ring_if.read_data[10], ...
   PASS  rtl          6 of 6 items passed, 1704 s
   PASS  lvs          27 of 27 items passed, 2345 s
   PASS  drc          3 of 3 items passed, 2772 s
   PASS  goals        6 of 6 items passed, 0 s

The frozen figures were 154 cells added and none moved, removed or resized, so the filler cells, which the stage takes
out and puts back, are not counted. 430 nets were rerouted, which sets the bound on that figure (section ECO 1 of the
specification). The ``rtl`` check proved the ECO's netlist against the patched RTL, and the bench passed on the final
netlist in ``gatesim``, so the ECO does what the RTL says in every state that the design reaches.

Cause
-----

``equiv`` compares each register's next state with the patched RTL's netlist as a function of every register, in every
code of the state flops, including codes that the one-hot state machine of ``ring_if`` never takes. We evaluated the
``read_data`` cones of both netlists (release 1.0's plus the ECO's select, and the patched RTL's) on random register
values with the select's address and opcode held at a ``READ_REG`` of 0x00A. They differed in 703 of 3,000 cases, every
one with ``state[3]`` (decode) and ``state[2]`` (DLCI) set together. With the select also requiring ``state[2]`` at 0
they agreed in all 3,000, and in 12,000 more cases with the address and opcode free. The patched RTL's netlist gives the
DLCI step precedence over the decode step in those codes.

Fix
---

The select takes ``state[2]`` at 0 as one more term. It still has 7 gates (its NOR gates now take ten terms), so the
bound of 154 cells stands. The stage was run again (run eco1-03).

Figures, release 1.0 (make-signoff-04) and this run
---------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - eco1-02
   * - Logic cells of the top, as synthesized
     - 11,158
     - 11,298
   * - Placed cells (fillers aside)
     - 18,703
     - 18,857
   * - Setup, func, slow / fast (ns)
     - +0.504 / +1.010
     - +0.504 / +1.010
   * - Hold, func, slow / fast (ns)
     - +0.093 / +0.030
     - +0.096 / +0.030
   * - Setup, shift and capture, slow (ns)
     - +2.846
     - +2.790
   * - Wire length
     - 1,796.5 mm
     - 1,824.7 mm
   * - Power, IR drop
     - 131.4 mW, 0.339%
     - 124.8 mW, 0.339%

The power figure moved because the patched testbench's workload run is longer (505 us against 445 us), with the nine
frames near the bound and their ring commands after the throughput traffic, so its mean activity is lower, mostly in the
pads (72.1 mW against 78.8 mW). It does not measure the layout change.
