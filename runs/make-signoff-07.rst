make-signoff-07: release 1.3 from a clean checkout
==================================================

A clone of commit 3e84663, which holds the figures of ``demmin_chip-release13`` in runs/signoff.csv, ran ``make signoff
FLOW_THREADS=8 HANDOFF_RUN=make-signoff-07`` in one call with an empty ``build/``. The later commits up to this record
change only documents and records. The run built and signed off the engine and release 1.3's top, ran our own checks
on release 1.3 with each one's run on a broken input, the two new ones among them, and wrote the hand-off views of
release 1.3.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed, record 17 of 17
   PASS release13-build
   PASS signoff-release13           SIGNOFF PASS demmin_chip-release13: 30 passed, record 16 of 16
   PASS release13-antenna-gds       no antenna marker
   PASS release13-drc-windows       no marker in the top cell or the flow's vias
   PASS our other checks of release 1.3 (8) and the runs of all ten on broken inputs (10)
   PASS release13-handoff           23 files of run make-signoff-07 at 3e84663, with MANIFEST.txt
   make signoff: 90 minutes

Every one of the 27 steps passed. The engine's flow took about 17 minutes (13 of them in routing), and the
top's 24 from synthesis to its final database (9 in routing and 7 in the timing ECO), with 1.5 more for seal ring and
fill. The kit's DRC in windows took 48 minutes beside the top's sign-off and our other checks, 14 minutes for the
longest window. Lock was not applicable in the clone, which has no locked limits beside it.

The same databases
------------------

The engine's final database (sha256 c790f5660b91...) is release 1.0's, and the top's final database
(466333ccaddb...) equals that of run release13-02, so the figures that runs/signoff.csv holds for
``demmin_chip-release13`` are this build's. The own checks gave release13-02's figures: chains of 780 to 782 flops,
insertion delay 1.511 to 2.747 ns for core_clk at slow, flat func setup +0.339 ns and hold +0.109 ns at slow.

The DRC windows
---------------

.. code-block:: text

   note: window_30 ran again after its decks stopped without finishing
   drc_windows: 49 windows of 460 um in 2854 s (longest 859 s)
            kit    Pad.aR           bondpad_70x70                             7
            kit    Pad.d1R          bondpad_70x70                            27
            kit    Pad.kR           bondpad_CDNS_701964819630               144
            listed Pad.d1R          demmin_chip                              15
            listed Pad.fR_M2        demmin_chip                             618
            listed Pad.fR_M3 to _TM2 demmin_chip                        114 to 134 each
            listed Seal.n           demmin_chip                              48
   PASS drc_windows demmin_chip: no marker in the top cell or the flow's vias

KLayout stopped again on one window without finishing, as on window_22 of release13-02, and the second run of that
window finished. The windows now lie on a 1 um grid, so their cuts differ from those judged by hand in
runs/release13-02.rst, and the listed counts differ a little (Pad.d1R 15 against 20, Pad.fR_M3 to _TM1 114 against
113).

Release runs
------------

``signoff run --release`` passed on the build of release13-02 in the working checkout, whose top database this run
rebuilt byte for byte: ``SIGNOFF PASS demmin_chip-release13: 31 passed`` (record 16 of 16) and ``SIGNOFF PASS
lzs_engine: 28 passed``. They were not run again on this run's own build.

Not run or not met
------------------

- Releases 1.0 and 1.2 are not part of this target. Release 1.2's byte-for-byte rebuild with the new flow code
  switched off is recorded in runs/release13-01.rst.
- The whole-die DRC windows were not run on release 1.2's GDS, only windows at the reported places.
