eco1-01: first trials of the ECO 1 stage
========================================

The ECO 1 stage (eco/eco1/layout.tcl, ``make eco1-layout``) was run on release 1.0's final database, as make
signoff builds it, with the netlist of the patched RTL from ``make eco1-synth`` (top 11,425 logic cells against
11,285 for release 1.0; ``expanded_counter`` 121 cells, of which 16 flops). Three trials were run at 8 threads. None
wrote a database.

Fanout of the counter's inputs
------------------------------

The first two trials stopped at the stage's own fanout check, after legalization:

.. code-block:: text

   eco1: 152 cells added at (907.095, 935.668) um
   Error: layout.tcl, 363 eco1: u_core/ev_out_bytes\[2\] drives 9 loads

   eco1: 153 cells added at (907.095, 935.668) um
   Error: layout.tcl, 385 eco1: u_core/dlci_cmd_dlci\[4\] drives 9 loads

``ev_out_bytes[2]`` has 4 loads in release 1.0, and the synthesized comparison adds 5. The stage now puts a buffer in
front of the counter's loads of any event net that they would take over the fanout limit of 8, and only this net
needs one. ``dlci_cmd_dlci[4]`` is the output of ``address[4]``, which, like ``address[8]``, already drives 8 loads,
so the read select could not take it directly. The select now takes each such term, with the opposite value, from an
inverter that the flop already drives, and the NOR and AND gates are grouped from the terms that result (3 NOR, 4 AND).
The review of the plan (doc/design_review.rst, rows V1 and V2) found both faults from the netlists while the trials
ran. The bound on cells added went from 152 to 154.

Routing
-------

The third trial added 154 cells, all placed by the legalizer's first move (average displacement 0.3 um, largest 116 um,
HPWL up 1%), removed the wires of 58 changed nets, routed globally in full and then in detail. The detailed router
began with 938 violations, most of them shorts of the new nets' first routes against kept wires on Metal2 to Metal4,
and took 25 minutes to reach none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 938.
   Viol/Layer      Metal1   Via1 Metal2   Via2 Metal3 Metal4 Metal5
   Metal Spacing      105      0    186      0      3     12      0
   Short                0      1    244      1    123    138     15
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.

The filler cells went back (99,273 against 99,488 in release 1.0). The stage then stopped while it looked for the
chain that holds the counter's flops:

.. code-block:: text

   Error: layout.tcl, 497 invalid command name "NULL"

It walked back from the first ``IN_BYTES`` flop along scan inputs to a first flop of the release's chain report, and
the release's timing ECO had put hold buffers on some scan paths, which have no scan input. The walk now also passes
through buffers and lockup latches, and runs right after the stitch, before placement, so that nothing that can fail
comes after the routing. On release 1.0's database it finds chain 1, with ``IN_BYTES[0]`` the 96th flop of its top
segment.

Not run
-------

No timing, sign-off or own check was run on these trials, since none wrote a database.
