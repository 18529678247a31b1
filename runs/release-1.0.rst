release-1.0: make signoff from a clean checkout, the final layout and the release runs
=====================================================================================

This record is of a release candidate that was not signed off, kept as it was written. Release 1.0 is the layout
of run make-signoff-04 (runs/make-signoff-04.rst).

Release 1.0 is not signed off. The engine passes its sign-off but fails the release's mutant bar, and the top fails
on the ``mem_dq`` pad load, which stands on the pending list. This record gives the one ``make signoff`` call from a
clean checkout, the final layout that the next commit's ECO made, and the release runs of both levels.

make signoff (run make-signoff-01)
----------------------------------

A clone of commit 31b4196 with an empty ``build/`` ran ``make signoff`` in one call, in 178 minutes:

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed
   PASS chip-build
   FAIL signoff-chip                SIGNOFF FAIL demmin_chip: failed: slack, clocks, record; open: electrical
   PASS reset-x, scan-shift-engine, scan-shift-chip, insertion-delay, slot-latency
   FAIL flat-timing                 func slow_1p08V_125C setup wns -0.068
   PASS tm2-spacing, utilization, chip-density
   PASS every -fails run (8)
   PASS handoff
   make signoff: 178 minutes

The engine's flow took 38 minutes and the top's 75 from synthesis to the sealed GDS, with 42 of them in detailed
routing and 15 in the ECO. The top's sign-off took 47 minutes, most of it DRC (2,839 s), and our checks and the
hand-off about 16. The top's misses were:

.. code-block:: text

   fail output_setup/func/slow_1p08V_125C: -0.06831 ns (at least 0), u_core/u_mem_ctrl/g_dq_oe[8].enable_q$_DFF_PN0_/Q to mem_dq[8]
   fail pending/slew/*: nothing fails under the pending row demmin_chip:clocks:slew/*: remove the row
   fail hold_slack_ns: 0.027271, recorded as -0.19785 (within 0.2)        (and three more figures of runs/signoff.csv)

The layout was the same as that of ECO check 6 (runs/chip-signoff-04.rst), slack for slack. DRC and LVS passed at
both levels. The stale pending row and the recorded figures were fixed in the repository, and the enable miss by the
ECO's enable drive step (commit cc22d7e).

Final layout (run release-1.0)
------------------------------

The final layout is the route of ECO check 6 with the ECO stage of commit cc22d7e run again on it (ECO check 7),
taken through ``make chip-finish chip-sealed-gds``. The clock tree, route and ECO were built on the engine of an
earlier build of the same flow, whose netlist, LEF and Liberty views are byte for byte those of make-signoff-01.
That engine's GDS differed only in its dates, so the top's GDS was merged again with make-signoff-01's engine GDS,
which that run's engine sign-off judged. The sign-off command then ran at commit 248f56b on that layout, once as a
sign-off with ``--record`` and once with ``--release``. A first release run, on the GDS merged with the other
engine GDS, ended with LVS unable to take the engine as clean and the ``levels`` check refusing the GDS, as it must.

.. code-block:: text

   signoff run signoff/demmin_chip.toml --record        (sign-off)
   PASS  slack        57 of 57 items passed            setup +0.327 ns, hold +0.027 ns
   PASS  clocks       24 of 24 items passed            clock pin slew 104.9 ps at typical
   OPEN  electrical   19 of 28 items passed            the 16 mem_dq pad pins at 10.29 pF (pending)
   PASS  drc          3 of 3 items passed, 3686 s       (1,090 Pad.fR markers inside pad cells not counted)
   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed              0.151% (1.81 mV), 108.6 mW of which 79.9 mW in the pads
   PASS  mutants      27 of 30 and 17 of 20 caught
   FAIL  levels       lzs_engine: /var/cache/demmin/release_engine/report.json says FAIL
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL demmin_chip (not signed off): 28 passed; failed: levels; open: electrical

The levels check takes the last run that judged the engine's GDS, and that was the engine's release run, which had
failed on its mutant bar. The engine's sign-off was then run again on the same GDS, and ``--only levels`` on the top
then passed (1 of 1 items). Without that order of runs the top's verdict would have been SIGNOFF OPEN, with only the pending item
failed, but no full run of the top has shown that.

Our own checks on this layout (make targets with ``build/`` pointing at it, and FLAT_CHIP_RUN at the sign-off's
parasitics):

.. code-block:: text

   PASS scan_shift_engine: chains 8 lengths 467,466,466,466,466,466,466,466
   PASS scan_shift_chip: chains 8 lengths 780,779,779,779,778,778,778,778
   PASS reset_x: 3849 samples from 100 to 12100 ns after rst_n rose, 0 unknown
   PASS slot_latency: hist0=2 hist1=2 hist2=2 head0=2 head1=2 head2=2
   PASS flat_timing: 6 sessions (func slow: setup wns 0.327, hold wns 0.051; shift fast: hold wns 0.027)
   PASS insertion_delay: func slow_1p08V_125C, core_clk 1.278..2.817 ns, frame_clk 1.352..2.071 ns
   PASS tm2_spacing demmin_chip: 208 134/0 shapes, 114 wider than 5 um, 0 places under 5 um over a run of more than 50 um
   PASS utilization: 62.3%, core 1935.36 x 1935.36 um; engine 65.2%
   PASS chip-density
   every -fails run failed on its broken input, as it must

Hand-off views
--------------

``make handoff HANDOFF_RUN=release-1.0``, with ``build/`` pointing at the final layout and its sign-off, wrote the 23
files of ``build/handoff/`` (sealed GDS, LEF and Liberty per corner of both levels, netlists, the sign-off's SPEF per
corner and the SDC of each mode) and MANIFEST.txt, at commit db57b20. make-signoff-01 wrote its own set for its
layout.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Level
     - Command
     - Verdict
     - What failed
   * - ``lzs_engine``
     - ``signoff run signoff/lzs_engine.toml --release`` on make-signoff-01's engine
     - SIGNOFF FAIL
     - mutants: 25 of 30 random mutants caught (85% needed), with the chip bench alone; every other check passed
   * - ``demmin_chip``
     - ``signoff run signoff/demmin_chip.toml --release`` on the final layout
     - SIGNOFF FAIL
     - electrical (the open mem_dq load, which a release does not allow) and levels (the engine's release failed); 29 checks passed, and record passed against the figures of the sign-off run

The engine's five survivors with the chip bench alone are ``stage_valid`` without reset, bit 0 of ``ctl_fill_out``
inverted, ``lookup_issue`` and ``lookup_any`` stuck at 1, and one bit of the hash chain's second word stuck at 0. None
of them changes a pin of the chip, and the engine's own bench, which the release does not count, catches 29 of 30.

Not run or not met
------------------

- No single ``make signoff`` call has run at the final commit. The final layout differs from make-signoff-01's by
  the ECO's enable drive step (one ``sg13g2_buf_2``) and was built from the clock tree stage on.
- The core_clk port registers pass with 0.06 ps to spare (0.49994 ns against 0.5).
- The ``mem_dq`` pad load stays open (signoff/pending).
