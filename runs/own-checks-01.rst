own-checks-01: our own checks on the routed levels, and each on a broken input
==============================================================================

Each of our own checks was run on the routed engine (engine-signoff-01) and the routed top (chip-signoff-02), and
each `-fails` target ran the check on a broken input, which it must reject for the reason given. A check that cannot
run prints FAIL with "cannot run", which no `-fails` target accepts.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - On the design
     - On the broken input
   * - scan-shift-engine
     - PASS, eight chains of 467, 466, 466, 466, 466, 466, 466, 466 flops
     - one scan connection cut: chain 4 stuck at 0; chains 1 and 2 swapped: each carries the other's input
   * - scan-shift-chip
     - PASS, eight chains of 780, 779, 779, 779, 778, 778, 778, 778 flops through pads, top segments, lockup latches
       and engine chains
     - chains 1 and 2 swapped at the pads: rejected
   * - reset-x
     - PASS, 3,849 samples from 100 ns to 12.1 us after rst_n, no X or Z on fin_ready, fout_valid, fout_sof, fout_eof,
       ring_out, mem_ce_n, mem_we_n, mem_oe_n or a driven mem_dq; ready 10,333 ns after rst_n
     - the ring shift register without its reset: ring_out unknown
   * - slot-latency
     - PASS, 2 edges from the engine's read address port to its read data port at slots 0, 1 and 2, history and head
       table, 302 to 874 reads judged each
     - one more register stage in the slot bank: 3 edges everywhere
   * - flat-timing
     - FAIL, see signoff/pending (func setup from the mem_dq read capture, shift and capture hold on one crossing);
       func hold +0.224 ns slow and +0.037 ns fast across both levels
     - core_clk at 9 ns: rejected
   * - insertion-delay
     - PASS, core_clk 1.79 to 3.28 ns and frame_clk 1.64 to 2.99 ns at slow, 0.83 to 1.59 ns and 0.69 to 1.27 ns at
       fast, over 6,271 clock pins of both levels
     - late clock delays doubled: 1,694 pins over 3.5 ns
   * - tm2-spacing
     - PASS on the sealed GDS, 208 TopMetal2 shapes, 114 wider than 5 um, none closer than 5 um over more than 50 um
     - two 10 um lines 3 um apart over 100 um, and a GDS without TopMetal2: rejected
   * - utilization
     - PASS, 62.5% of a square 1,935.36 um core, which the pad ring sets (the 52% side of the final cells would be
       2,121.76 um)
     - a 1,000 um core for the engine and an oblong chip core: rejected
   * - chip-density
     - PASS, no marker of the kit's density deck on the sealed GDS (Activ 37.7%, GatPoly 16.5%, Metal1 to Metal5 38.4
       to 50.8%, TopMetal1 50.6%, TopMetal2 46.1%)
     - the unsealed GDS has 99 density markers (chip-density-before)

The clock slew check of our own is not needed, because our SDCs set no clock-path slew limit. The outline computation
(make outline) is in doc/spec.rst, section RTL freeze and outline. Not run here: the kit's full DRC on the whole chip
outside the sign-off command, which runs it itself.
