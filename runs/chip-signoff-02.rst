chip-signoff-02: the top after the fixes of chip-signoff-01 and the ECO stage
==============================================================================

The top was rebuilt from synthesis with the fixes listed in runs/chip-signoff-01.rst (make chip-finish, then
make chip-sealed-gds for the seal ring and fill) and judged with `signoff run signoff/demmin_chip.toml --record` on
the sealed GDS. The ECO stage (flow/demmin_chip/eco.tcl) found 276 functional and 97 test-mode hold misses with its
own extraction, inserted 229 hold buffers and 19 fanout buffers, and routed the design again on its global routes,
because the router could not read back the wires that end on macro and pad pins off its grid (DRT-1010). Three rounds
of antenna repair left one net.

.. code-block:: text

   PASS  lock, size, design, placement, structure, crossings, bench, parasitics, corners, grid, coverage,
         constrained, sdc, exceptions, macros, gatesim, power, routing, ir, mutants, lvs, goals
   FAIL  antenna      net8653 into u_mem_ctrl/mem_addr_q[11]/SCD, ratio 237.7 (at most 200)
   FAIL  electrical   capacitance mem_dq[*] 10.29 pF (driver limit 1.2 pF); slew 3.12 ns at u_bank2/hist_data_q[2]/SCD
   FAIL  slack        setup/func/slow -16.52 ns mem_dq[7] to u_mem_rd_fifo/capture_q[7] (95 endpoints)
                      output_setup/func/slow -0.086 ns g_dq_oe[8] to mem_dq[8]
                      hold/shift/slow -0.258 ns u_clock_reset/fb_request to u_fb_request_sync/stage
   FAIL  clocks       slew/typ 830 ps (at most 150) at u_out_buffer/out_free_words[3]/CLK, 3 pins
   FAIL  equiv, rtl   macros: the eight rewired engine scan inputs (run signoff_chip_equiv with the [[inserted]]
                      ports emptied again; every register and output matched)
   FAIL  levels       the engine's report predates the change to rtl/core/directory.v (the engine's sign-off was
                      run again on the same layout: SIGNOFF PASS, 28 checks, and levels
                      then passed in run signoff_chip_levels)
   ERROR drc          stopped by hand: the kit's extra rules were still running after 15 minutes, and a
                      release of over 10,000 cells leaves them out; run signoff_chip_drc judged the main
                      rules and density alone: front-end and well rules clean, back end one TM1.b marker
                      (1.12 um at the north VSS pad strap), density passed; 1,090 Pad.fR markers of the kit's
                      bond pads against their I/O cells are not counted (3 of 4 items passed, 2,284 s)
   SIGNOFF FAIL demmin_chip (not signed off): 22 passed; failed: equiv, rtl, antenna, drc, slack, clocks,
                      electrical, levels
   figures: power_mw 102.69 (pads 74.17) ir_drop_pct 0.151 utilisation_pct 62.5 logic_cells 11,142
            all_levels_cells 28,921 clock_latency_ns 2.55 clock_skew_ns 2.21 router_violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-signoff-01
     - chip-signoff-02
   * - Crossings without an entry
     - 5,030
     - 0
   * - Routing shorts
     - 1 (VDD to VSS, TopMetal1)
     - 0
   * - Nets above Metal5
     - 75 (port pins on the bond pads)
     - 0
   * - Func hold, slow / fast
     - -0.162 / -0.049 ns
     - met
   * - Shift hold, slow
     - -0.776 ns, 24 endpoints
     - -0.258 ns, 1 endpoint
   * - Func setup, slow (other than mem_dq read capture)
     - met
     - -5.95 ns (fin_data into scan segment heads), -1.27 ns (load_sel into the directory)
   * - Clock slew at typical, worst
     - 193 ps
     - 830 ps
   * - Insertion delay, slow, core_clk and frame_clk (make insertion-delay)
     - not measured
     - 1.79 to 3.28 ns, 1.64 to 2.99 ns (limit 3.5)
   * - Flat hold across both levels, func (make flat-timing)
     - not measured
     - +0.224 ns slow, +0.037 ns fast
   * - Utilization (make utilization)
     - 
     - 62.5%

The ECO closed the hold misses that chip-signoff-01 found, but it also cost setup. Its repair ran with both corners in
one session and with nominal extraction, and the full reroute lengthened nets. The flop u_context_manager.load_sel[0]
now drives 344 fF with 2.2 ns of slew into a path that also carries two of the flow's hold buffers, and the
repair_design step put a buffer on core_clk between the pad and the tree's root, 0.23 ns of insertion that the tree
did not plan for. The fin_data paths into the first SCD pin of each scan segment fall under the 10 ns bound of the
frame_clk to core_clk crossings although they exist only in shift mode, where they are timed against scan_clk and met.
The 11 ns input delay alone exceeds any bound that the locked 10 ns maximum allows (a 20 ns bound was tried and failed
the sdc check), so the segments must start on a frame_clk flop instead.
The clock slew comes from the tree builder, which left one trunk buffer north of the engine with its loads to the
south and west, so the net runs round the engine.

Next: scan segments that start on a frame_clk flop, repair with the sign-off's own parasitics one corner at a
time, the core_clk root net and the engine's obstruction kept out of the ECO's and the tree builder's reach (a trunk of
our own around the engine), and a hold fix for the fb_request crossing in the test modes.
