engine-signoff-01: the engine routed and signed off
====================================================

The engine was built from RTL to GDS with `make engine-views` (synthesis, floorplan with the scan swap, placement with
eight scan chains stitched by location, clock tree, routing, finish and the three timing views, one corner a session)
and judged in full with `signoff run signoff/lzs_engine.toml --record`. The verdict was SIGNOFF PASS, with 27 checks
passed and frozen, macros, rebuilt, levels, goals, faults and record not applicable. runs/signoff.csv holds the
recorded figures.

A first full run on the engine as it stood at the start of this pass failed two checks. Structure listed the head
table's unused word bits (constant outputs 11 to 15, unread inputs 11 to 14) and the unused `test_mode` port. The
port was removed and the bits were listed under [[allow]] with their reason. A run after the change to eight chains
then failed electrical: three root buffers of gated clock nets drove 16 loads against the Liberty limit of 8. The
flow now splits such a buffer after the tree (flow/lib/clock_fanout.tcl, 6 buffers added here), and this run passed.

.. code-block:: text

   SIGNOFF PASS lzs_engine: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
   setup_slack_func_slow_1p08V_125C_ns   0.209     hold_slack_func_fast_1p32V_m40C_ns   0.047
   setup_slack_shift_slow_1p08V_125C_ns 12.209     hold_slack_shift_fast_1p32V_m40C_ns  0.047
   clock_latency_ns 1.808  clock_skew_ns 0.283  port_skew_ns 0.203  clock_slew_ps 48.2
   ir_drop_pct 0.071  power_mw 13.76  drc_violations 0  router_violations 0
   mutants_percent 96.7  control_mutants_percent 85.0  lines_percent 99.5  branches_percent 99.6

.. list-table::
   :header-rows: 1

   * - Figure
     - engine-place-02 (placed, W = 192)
     - engine-signoff-01 (routed, extracted)
   * - Setup WNS, slow, func
     - +0.57 ns
     - +0.21 ns
   * - Hold WNS, fast
     - +0.08 ns
     - +0.05 ns
   * - Scan chains
     - 4 of 932 or 933
     - 8 of 466 or 467
   * - Utilization
     - 57%
     - 65.2%
   * - IR drop (limit 1%)
     - not run
     - 0.07%

The engine's clock reaches its flops 1.8 ns after its pin at the slow corner, so the top must bring core_clk to the
engine's pin within 1.7 ns of the pad for the 3.5 ns budget. Hold inside the engine is 47 ps at the fast corner,
which leaves little for flat timing at the top. The mutant score counts the engine's unit bench, which a release does
not (see runs/mutants-02.rst). Not checked here: flat timing across both levels, which needs the routed top.
