Run mem-branch-01: memory bus loads and the memory interface clock branch
=========================================================================

The memory lines were timed at the frame bus's 10 pF until now. The locked limits now load ``mem_clk`` with 13 pF (the
SRAM's clock pin and the return branch to the board's clock buffer) and every other memory line with 9 pF, and hold at
the SRAM is also timed with the data lines at their lightest load, 4 pF (``set_load -min``). This run first timed the
layout of run make-signoff-03 with those loads, then changed the forwarded clock and gave the memory interface a clock
branch of its own, and judged the result at the clock tree stage before routing.

What was run
------------

- Our own timing sessions in OpenROAD on make-signoff-03's routed top, one corner a session, with sign-off's extracted
  SPEF of that run and the new SDC. Variants were made in the session by bypassing cells in the database: A without the
  two ``mem_clk`` delay cells, B without those and without the dq enable delay cells and the ECO's enable buffers, and C
  without the second ``mem_clk`` delay cell only.
- The top's flow from synthesis to the clock tree (``make chip-place``, then the clock tree stage), three times, with
  our own timing session on the clock tree database (estimated wires) at the slow and fast corners.

The layout of make-signoff-03 with the new loads
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Variant
     - Slow setup
     - Slow hold
     - Fast setup
     - Fast hold
   * - as built
     - +0.677 (``mem_dq[8]``)
     - -0.610 (``mem_addr[15]``)
     - +1.106
     - +1.297
   * - A: no ``mem_clk`` delay cells
     - -0.676 (``mem_dq[8]``)
     - +0.925
     - +0.530
     - +1.951
   * - B: also no enable delay cells
     - -0.054 (``mem_addr[17]``)
     - +0.146
     - +0.856
     - +1.834
   * - C: one ``mem_clk`` delay cell
     - +0.049
     - +0.085
     - +0.845
     - +1.586

As built, the 13 pF clock pad (5.18 ns at slow in the hold path) against a 4 pF address pad (2.97 ns) left the
addresses 0.61 ns short of hold, with 2.76 ns or more of setup, so the fixed delay of the forwarded clock is no longer
needed. Its two delay cells were removed from the RTL. In variant A the worst setup is ``mem_dq[8]``, whose enable flop
stood behind the east SRAM strip, so that its route to the pad ran round the strip (0.223 pF on the delay cell's output
against 0.068 pF estimated). The ``mem_addr[17]`` figure of variant B comes from a hold buffer that the flow had put on
that line for the old loads. The enable delay cells stay, and the pad flop placement now takes the exit from a strip's
keep-out with the shortest route to the pad, so the dq 8 and 9 flops moved to the channel between the east strip's
SRAMs.

The branch
----------

The memory pad flops, the dq enable flops and the ``mem_clk`` inverter (57 sinks) now leave the ``core_clk`` net before
the tree is built and hang on a branch that a script builds after it (flow/demmin_chip/memory_clock.tcl, described in
the specification, section Memory interface clock branch).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Clock tree stage
     - Branch arrival at slow
     - Memory pins at slow (setup, hold)
     - At fast (setup, hold)
   * - first branch, south path along the core edge
     - 3.17 to 3.26 ns
     - +1.25, -0.34 ns
     - +1.34, +1.48 ns
   * - south path between the SRAMs and the engine, balanced
     - 2.86 to 2.96 ns
     - +0.10, +0.54 ns
     - +0.81, +1.50 ns
   * - the same, ``mem_clk`` two buffers later
     - 2.86 to 2.96 ns (inverter 3.05)
     - +0.27, +0.35 ns
     - +0.88, +1.78 ns

The first branch ran along the core's south edge, through the south SRAMs' keep-outs, and its buffers zig-zagged round
them (0.23 ns a stage instead of 0.13). Its second balancing pass also overshot, since it rounded to the nearest
buffer. The first branch was also built without the enable delay cells, and the enables then missed hold by up to
0.34 ns at slow.

An attempt to set the inverter's lag from the flow's own timer failed. The flow loads every corner at once, and the
timer then gave the generated ``mem_clk`` the fast corner's clock path in the slow corner's analysis, so every memory
pin showed about -4.3 ns of setup and -2.8 ns of hold there, while our one-corner session showed +0.10 and +0.54 ns on
the same database. The lag is therefore fixed at two buffers in the flow, from the one-corner figures.

Not run here
------------

Routing, the ECO and sign-off of this branch are recorded in the run that follows it. The estimated wires of the clock
tree stage run short of the routed ones on the pad nets, so the figures above are estimates.
