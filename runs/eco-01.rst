eco-01: the top's ECO as an incremental edit of the routed database
====================================================================

The ECO stage of the top (flow/demmin_chip/eco.tcl) starts from the router's result and writes 5_route.odb for
the finishing stage. Until now it repaired with nominal extraction and both corners in one session, then dropped
the wires of every signal net and routed the whole design again, because the router stopped on the wires it was
to keep (DRT-1010). From the router's end to the ECO's end that took 48 minutes, and the new routes undid part of
the repair. The stage now repairs with the sign-off's parasitics, one corner and one mode a session, and routes
only the nets that the repair changed. It was run on a copy of the routed top of run chip-signoff-02 (the router's
5_3_fillcell.odb), with 4 threads, through ORFS's `run` target with the chip's config.mk.

DRT-1010
--------

The error was reproduced by a trial of the new stage that extracted inside its repair sessions, on 31 nets that the
ECO had not touched:

.. code-block:: text

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(436.94, 748.12) end=(436.8, 748.86), layer Metal2 on net net1177
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1622.4, 319.855) end=(1324.32, 320.88), layer Metal4 on net fout_data_c2p\[0\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2339.52, 496.86) end=(2340, 505.47), layer Metal3 on net mem_dq_c2p\[1\]

Each begins on an off-grid pin: the pads' pins at y = 319.855 and 2,340.145 and at x = 2,340, the SRAMs' at
y = 748.12 and 2,078.58. A trial edit on the router's own database (one buffer, its two nets' wires
destroyed, an incremental global route, detailed_route) read back every kept wire without DRT-1010 and ended with
no violations, so neither the tracks, the pin access nor the fill cells cause it. What differs is the extraction. extract_parasitics orders each net's wires
from its driver and writes them back into the database. The wire of net1177, read with odb's wire decoder before
and after extract_parasitics on the router's result:

.. code-block:: text

   router's result                      after extract_parasitics
   PATH Metal2                          PATH Metal1
   POINT_EXT (436.94, 748.12)           POINT (436.80, 762.72)  ITERM
   POINT (436.94, 748.86)               TECH_VIA
   PATH Metal2                          POINT (436.80, 748.86)
   POINT (436.80, 748.86)               POINT (436.94, 748.86)
   POINT (436.94, 748.86)               POINT_EXT (436.94, 748.12)  ITERM
   PATH Metal2
   POINT (436.80, 748.86)
   POINT (436.80, 762.72)
   ...

The router writes the 0.14 um jog from the track into an off-grid pin as paths of its own. Once the extraction has
joined them into one path, the router reads the jog and the stub as one segment between two points that differ in
both x and y, and stops. The old stage extracted at its start and wrote the database at its end, so every wire that
it kept carried the reordered form; dropping all wires only hid that.

The fix is in the stage: a session that extracts never writes the database. Each repair session reads the SPEF
that an extraction session wrote for its input, and the database passes from one repair to the next with the
router's own wires. The route stage and its router settings need no change.

Two more traps were met on the way. With `global_route -start_incremental` open, repair_timing estimates
changed nets from the global router's stored routes and stops on pins that none of them reaches (GRT-0703), so the
repair sessions leave the global router alone. And an incremental global route on a database read from disk has no
routes to start from: after `-end_incremental` the 117 new nets still had no guides and the changed nets kept their
old ones, and detailed routing left them open ("the design has unrouted nets"). The last session therefore
legalizes, drops the wires of changed nets, runs the global route again in full with the route stage's layers and
adjustments, and routes in detail with the wires of every unchanged net kept.

The stage
---------

Extraction is the sign-off's: the kit's IHP_rcx_patterns.rules with its via resistances (Cont 22, Via1 to Via4
20, TopVia1 4, TopVia2 2.2 ohms), one nominal SPEF, and the corners scaled on capacitance alone (C_UNIT 1.12 slow,
0.88 fast, R_UNIT 1), as the sign-off's slow, fast and typical SPEF files of run chip-signoff-02 show. Nets
without wires keep the placement estimate. The steps, each a session with one corner's Liberty and one mode's SDC
(constraints/demmin_chip.{func,shift,capture}.sdc):

.. list-table::
   :header-rows: 1

   * - Step
     - Corner, mode
     - Result
   * - repair_design at limits 20% inside the library's, repair_timing -setup
     - slow, func
     - 51 buffers in 57 nets, 7 cells resized, 1 setup buffer
   * - repair_timing -setup
     - slow, shift and capture
     - no setup miss
   * - repair_timing -hold, margin 0.03 ns
     - fast, func; fast, shift; fast, capture
     - 12 and 53 hold buffers, capture none left
   * - repair_timing -hold
     - slow, func, shift and capture
     - shift and capture met; func left 5 endpoints (the held mem_dq outputs)

Clock nets (about 830) and the memory pad nets and port nets (74) are held out of the repair, flagged in the database:
get_nets misses names with escaped brackets, so 39 of the old stage's held nets, 32 of them mem_dq nets, were
never held (STA-0361 in its log). Each step is followed by a report of every corner and mode (report_worst_slack, report_checks,
report_check_types -max_slew -max_capacitance -violators), six sessions side by side.

Before and after
----------------

Each column comes from the stage's report sessions, with sign-off's extraction and the project's SDCs. "Router"
is the router's result, "old ECO" is the old stage's 5_route.odb read by the same sessions, and "new ECO" is this
stage's 5_route.odb. Setup is the worst slack of all groups. At the slow corner in func the core_clk group (the
directory path) follows it after the slash. Slew and capacitance count core pins that miss their limit. The 54 pad
pins that face the 10 pF board load (the open item of the locked driver limit) are left out, since they are the
same in every column. Times are in ns.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup, router
     - Hold, router
     - Slew / cap, router
     - Setup, old ECO
     - Hold, old ECO
     - Slew / cap, old ECO
     - Setup, new ECO
     - Hold, new ECO
     - Slew / cap, new ECO
   * - func, slow
     - -7.04 / -0.24
     - -0.10
     - 21 / 12
     - -6.94 / -1.27
     - -0.10
     - 11 / 11
     - -7.12 / -0.40
     - -0.08
     - 1 / 0
   * - func, fast
     - -4.29
     - -0.09
     - 0 / 3
     - -4.25
     - +0.04
     - 0 / 1
     - -4.33
     - +0.05
     - 0 / 0
   * - shift, slow
     - +2.64
     - -0.82
     - 21 / 12
     - +1.91
     - -0.26
     - 11 / 11
     - +1.80
     - +0.05
     - 1 / 0
   * - shift, fast
     - +6.30
     - -0.40
     - 0 / 3
     - +6.33
     - -0.16
     - 0 / 1
     - +6.30
     - +0.05
     - 0 / 0
   * - capture, slow
     - +2.64
     - -0.82
     - 21 / 12
     - +1.91
     - -0.26
     - 11 / 11
     - +1.80
     - +0.05
     - 1 / 0
   * - capture, fast
     - +6.30
     - -0.40
     - 0 / 3
     - +6.33
     - -0.16
     - 0 / 1
     - +6.30
     - +0.05
     - 0 / 0

On the old stage's database these sessions read the figures that sign-off printed for it in run chip-signoff-02:
-1.27 ns on the directory path, -0.258 ns shift hold at the slow corner and 11 slew pins. The two extractions
agree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Old stage (chip-signoff-02)
     - New stage
   * - Time
     - 48 min from the router's end to the ECO's end (8 threads)
     - 22 min 50 s (1,370 s, 4 threads), of which 4 report rounds 4 min, repair sessions 6 min, legalization and
       routing 13 min
   * - Nets routed again
     - 18,364 (every signal net)
     - 274 (117 new, 157 changed)
   * - Cells added or resized
     - 229 hold buffers, 19 fanout buffers
     - 51 electrical and 1 setup buffer, 7 resized, 65 hold buffers
   * - Router violations, antenna
     - 0, one net left
     - 0 (5_eco_drc.rpt empty), 0

Sign-off was not run on the new database.

Open items
----------

- The directory path (core_clk, slow corner, func) ends at -0.40 ns after routing. The repair session read +0.25
  ns on placement estimates of its new buffers, and the routed nets are longer. A second repair round on the
  routed result, or a larger margin for setup, is the next step; it was not tried.
- The path-delay group (fin_data into the scan segments' first SCD pins, the crossing bound that only shift mode
  needs) stays at about -7.3 ns, and repair_timing made it 0.32 ns worse with one buffer. It needs the RTL change
  listed in runs/chip-signoff-02.rst.
- Slow-corner hold on the mem_dq outputs against mem_clk read -0.08 ns in one report session and -0.81 ns in
  another on the same database, with mem_clk's latency 0.74 ns apart. Sign-off read +0.45 ns on the old result.
  The nets stay held, and the reading is not trusted until sign-off judges it.
- Every detailed_route in an ECO reruns pin access and the first passes over the whole die, about 9 minutes at 4
  threads however few nets changed, and each antenna round costs one more.
- runs/table.rst has no row for this run.
