bench-01: first chip-level bench runs against the integrated RTL
=================================================================

The twelve runs of the chip bench (make bench, Verilator) were run against the first integrated RTL. Seven passed
and five failed, all in the same way:

.. code-block:: text

   run core_reset, seed 1, core_clk 10.000 ns, board delay 9.10 ns
   ERROR 113310.9 ns: chip not ready 100000 ns after the reset (last response 00000000, 576 calibration writes and 576 reads so far)

Every run with a board delay above about 5 ns never became ready. The memory controller held mem_oe_n low only for
the read cycle and one more, so with a long board loop the read data of the last calibration read was gone before
its capture edge, and calibration retried for ever. mem_oe_n now stays low for two cycles after the last read; the
write turnaround waits three, so the longer enable never meets a driven cycle.

One run still failed at a board delay of exactly 5.0 ns, where mem_fb_clk lands in the same time step as core_clk.
A probe showed that mem_fb_clk never toggled: the bench returned the clock with two processes waiting on
#(board_delay), and Verilator 5.046 lost the rising edge when one resumed in the time step of the other's trigger. A
single transport-delay assignment replaced them, and the unchanged RTL then passed at 24 delays from 0.5 to 9.9 ns.

A build with random initial values (--x-initial unique, three seeds) then failed 22 of 36 runs with wrong counters
(RUNT_DROPS read 5,643 for 3). Registers with an asynchronous reset behind a closed clock gate never saw a reset event
in two-state simulation. Thirteen gates now also open while their reset is held; afterwards 36 of 36 random-start
runs passed.

.. list-table::
   :header-rows: 1

   * - Build
     - Before
     - After
   * - zero start, twelve runs
     - 7 pass
     - 12 pass, FIGURE frame_cycles 3093
   * - random start, three seeds
     - 14 of 36
     - 36 of 36

signoff run --only lock,design,bench then passed at both levels (18 and 15 items; 29 s and 26 s).
