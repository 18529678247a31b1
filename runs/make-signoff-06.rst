make-signoff-06: release 1.2 from a clean checkout
==================================================

A clone of commit 3f49bfd, which holds the figures of ``demmin_chip-release12`` in runs/signoff.csv, ran ``make signoff
FLOW_THREADS=8 HANDOFF_RUN=make-signoff-06`` in one call with an empty ``build/`` and an empty HOME. The later commits
up to this record change only documents and records. The run built and signed off the engine and release 1.2's top,
ran our own checks on release 1.2 with each one's run on a broken input, and wrote the hand-off views of release 1.2.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed, record 17 of 17
   PASS release12-build
   PASS signoff-release12           SIGNOFF PASS demmin_chip-release12: 30 passed, record 16 of 16
   PASS our checks of release 1.2 (9) and their runs on broken inputs (9)
   PASS release12-handoff           23 files of run make-signoff-06 at 3f49bfd, with MANIFEST.txt
   make signoff: 70 minutes

Every one of the 23 steps passed. The engine's flow took 21 minutes (15 of them in detailed routing), and the top's
25 from synthesis to its final database (9 in routing and 8 in the timing ECO), with 1.5 more for seal ring and fill.
Lock was not applicable in the clone, which has no locked limits beside it.

The same databases
------------------

The engine's final database (sha256 c790f5660b91...) is release 1.0's, and the top's routed and final database
(b35664086787...) and synthesized netlist (b27f6258c63b...) equal those of run release12-01, so the figures that
runs/signoff.csv holds for ``demmin_chip-release12`` are this build's. The sealed GDS differs from release12-01's in
its bytes; the two were not compared shape by shape. The own checks gave the figures of release12-01: chains of 780
to 782 flops, insertion delay 1.504 to 2.781 ns for core_clk at slow, flat func setup +0.339 ns and hold +0.124 ns at
slow.

Release runs
------------

``signoff run --release`` on this run's own build, in the clone, passed at both levels:

.. code-block:: text

   SIGNOFF PASS lzs_engine: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS demmin_chip-release12: 30 passed; not applicable: lock, frozen, rebuilt, faults

The top's release run compared its figures with runs/signoff.csv (record 16 of 16). In the working checkout, where the
lock applies, the same release runs passed on the build of release12-01 with 31 and 28 checks.

Not run or not met
------------------

- The kit's extra DRC rules were not run, because sign-off runs them only for designs under 10,000 cells.
- Release 1.0 is not part of this target. Its rebuild, byte for byte, is recorded in runs/release12-01.rst.
