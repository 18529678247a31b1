make-signoff-05: release 1.0 and ECO 1 from a clean checkout (release 1.1)
==========================================================================

A clone of commit 42fec87, which holds the figures of ``demmin_chip-eco1`` in runs/signoff.csv, ran ``make signoff
FLOW_THREADS=8 HANDOFF_RUN=make-signoff-05`` in one call with an empty ``build/`` and an empty HOME. The later commits
up to this record change only documents and records. The run built and signed off release 1.0, then ECO 1 on release
1.0's final database, ran our own checks on both tops, and wrote the hand-off views of release 1.1.

.. code-block:: text

   PASS engine-views
   PASS signoff-engine-run          SIGNOFF PASS lzs_engine: 27 passed, record 17 of 17
   PASS chip-build
   PASS eco1-build
   PASS signoff-chip                SIGNOFF PASS demmin_chip: 30 passed, record 16 of 16
   PASS signoff-eco1                SIGNOFF PASS demmin_chip-eco1: 31 passed, record 16 of 16
   PASS our checks of release 1.0 (9) and their runs on broken inputs (8)
   PASS our checks of ECO 1 (8) and their runs on broken inputs (8)
   PASS eco1-handoff                23 files of run make-signoff-05 at 42fec87, with MANIFEST.txt
   make signoff: 211 minutes

Every one of the 40 steps passed. The engine's flow took 40 minutes, the top's 67 from synthesis to its final database
(35 in detailed routing and 18 in the timing ECO), ECO 1 from its synthesis to its sealed GDS 35 (29 in the ECO 1
stage), and the top's and ECO 1's sign-off about 45 minutes each, the second beside our checks of release 1.0. The
density deck on ECO 1's GDS before fill, which its -fails run needs, took as long as ECO 1's sign-off.

The same databases
------------------

The engine's and the top's final databases of release 1.0 equal those of make-signoff-04 (sha256 c790f5660b91... and
24fbbd61864a...), and so does the patched RTL's netlist that the working build of run eco1-03 synthesized
(1c1006eb3df4...). ECO 1's routed and final database (sha256 1446a0317e4e..., the two are the same file) and its chain report equal those
of run eco1-03, so the ECO stage repeats at 8 threads, and the figures that runs/signoff.csv holds for
``demmin_chip-eco1`` are this build's.

Release runs
------------

``signoff run --release`` ran on the engine and on ``demmin_chip-eco1`` on the build of run eco1-03, which has the same databases, before this run reached its own sign-off steps:

.. code-block:: text

   SIGNOFF PASS lzs_engine: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF PASS demmin_chip-eco1: 32 passed; not applicable: rebuilt, faults

On this run's own build, in the clone, ``signoff run --release`` passed too: the engine with 27 checks and
``demmin_chip-eco1`` with 31 (record 16 of 16), lock not applicable there. The release run of ``demmin_chip-eco1`` compared its figures with runs/signoff.csv (record 16 of 16). ECO 1's sealed
GDS of this run differs from eco1-03's only where it carries dates, as release 1.0's did in make-signoff-04.

Not run or not met
------------------

- In the clone the lock check found no locked limits beside the checkout, so it was not applicable there. ``signoff
  lock`` in the working checkout gives LOCK PASS.
- The kit's extra DRC rules were not run, because sign-off runs them only for designs under 10,000 cells.
