release13-02: release 1.3 laid out and signed off
=================================================

This is the layout of release 1.3 that is signed off, built after run release13-01 with only pad straps over 30 um
split and the SRAMs' tie cells moved beside their pins. ``make release13-finish FLOW_THREADS=8`` reused release13-01's
synthesis and ran the rest in about 40 minutes: placement and the clock tree 7, global routing 2, detailed routing
10, the timing ECO 9. The floorplan log gives three 18.33 um fingers at each VDD pad and 12 pdngen TopVia2 arrays
removed. Before global routing, 512 diodes went beside the engine's pins and 2,428 beside the SRAM inputs, and 1,874
tie cells moved beside their SRAM pins (legalization: 1.9 um on average, 77.6 um at most). The flow's antenna repair
then added 126 jumpers and 68 diodes of its own. Global routing ended with no overflow, detailed routing with no
violation, and the timing ECO with:

.. code-block:: text

   eco routed_again slow func: setup 0.410 hold 0.109 slew 0 (pads 54) capacitance 0 (pads 54)
   eco routed_again fast func: setup 0.986 hold 0.031 slew 0 (pads 54) capacitance 0 (pads 54)
   eco routed_again slow shift: setup 1.799 hold 0.109 slew 0 (pads 54) capacitance 0 (pads 54)

Sign-off
--------

``signoff run signoff/demmin_chip_release13.toml --record`` passed in 23 minutes, beside the two decks below, and
wrote the figures of ``demmin_chip-release13`` to runs/signoff.csv. ``lzs_engine`` passed on the same build (28
checks), its database release 1.0's (sha256 c790f5660b91...).

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 43 s
   PASS  slack        57 of 57 items passed, 68 s
   PASS  clocks       24 of 24 items passed, 78 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          27 of 27 items passed, 1205 s
   PASS  drc          3 of 3 items passed, 1378 s
   SIGNOFF PASS demmin_chip-release13: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup at the slow corner is +0.410 ns at ``mem_dq[8]``'s enable (+0.451 ns in release 1.2), and hold at the fast
corner +0.031 ns at the input buffer's ``B_ADDR[8]`` (+0.041 ns). Static IR drop is 0.333% on VSS at 124.9 mW.

Own checks
----------

All passed on this build: flat timing (func +0.339 ns setup at slow, +0.031 ns hold at fast), insertion delay (core_clk
1.511 to 2.747 ns, frame_clk 1.273 to 1.973 ns at slow), TM2.bR spacing (208 TopMetal2 shapes, 114 wider than 5 um,
none too close), utilization (62.8%), density (no marker), eight scan chains of 780 to 782 flops, the four-state reset
run and the slot latency of 2 edges at every slot.

The stricter antenna deck took 14 minutes and found no gate over 200 (``PASS antenna_gds demmin_chip: no antenna
marker``), against 12 gate polygons of release 1.2 at 224 to 260 (six gates) and 42 between 200 and 220.

The kit's main and extra rules in 49 windows of about 460 um, six at a time beside sign-off, took 67 minutes, 3 to
16 minutes a window, most of it in the extra rules on one core. The check could not run: on one window
(window_22) KLayout crashed with signal 11 while freeing its layout after the extra rules had finished, and its
report was not merged. Its windows were also cut at 374.286 um steps, off the manufacturing grid, and the via cells
that a cut made variants of gave 6,720 offgrid and width markers along the cuts, which it counted as ours. The check
now cuts on a 1 um grid, places a cut cell's markers through the report's references and drops them along a cut, runs
a window once more when its decks stop without finishing, and lists Pad.d1R and Seal.n with Pad.fR (the README, Open
items). Judged so, with window_22 run again by hand, the 49 reports hold no marker of ours:

.. code-block:: text

   listed Pad.fR_M2 to _TM2  demmin_chip   1,204   bond pad to pad cell, recommended
   listed Pad.d1R            demmin_chip      20   bond pad opening to the pad cell's Activ, recommended
   listed Seal.n             demmin_chip      48   Passiv ring cut by the window
   kit    Pad.kR             bondpad_*       144   TopVia2 under the platform's bond pad, recommended
   kit    Pad.d1R, Pad.aR    kit cells        34

The corrected check passed in run make-signoff-07 on a build whose top database equals this one
(runs/make-signoff-07.rst).

Release runs
------------

``signoff run --release`` passed on this build at both levels: ``SIGNOFF PASS demmin_chip-release13: 31 passed``
(record 16 of 16) and ``SIGNOFF PASS lzs_engine: 28 passed``.
