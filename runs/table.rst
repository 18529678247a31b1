Runs
====

One row per run that reached a stage. Slack is setup at the slow corner (1.08 V, 125 C) with 5% derates and the
SDC's uncertainty, clocks ideal before the clock tree; hold is at the fast corner. Overflow and DRC are blank where
the run stopped before global and detailed routing. Cell counts are logic cells, buffers and ties aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - W
     - Logic cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
   * - engine-place-01
     - lzs_engine
     - placement
     - 128
     - 13,878
     - +0.93
     - 0
     - +0.09
     - 
     - 
     - 
   * - chip-place-01
     - demmin_chip
     - placement
     - 128
     - 11,231 (top only)
     - +0.09
     - 0
     - -0.73 (before hold repair)
     - 
     - 
     - 56%
   * - engine-place-02
     - lzs_engine
     - placement
     - 192
     - 17,779
     - +0.57
     - 0
     - +0.08
     - 
     - 
     - 57%
   * - chip-place-02
     - demmin_chip
     - placement
     - 192
     - 11,330 (top only; 29,109 with the engine)
     - +0.65 (core_clk +1.69)
     - 0
     - -0.73 (before hold repair)
     - 
     - 
     - 59%
   * - engine-signoff-01
     - lzs_engine
     - sign-off, routed and extracted
     - 192
     - 17,779
     - +0.21
     - 0
     - +0.05
     - 0
     - 0
     - 65.2%
   * - chip-signoff-01
     - demmin_chip
     - sign-off, routed and extracted
     - 192
     - 11,330 (top only)
     - -16.05 (mem_dq read capture; core_clk met)
     - -281.6
     - -0.16 func, -0.78 shift
     - 0
     - 0 (router); 1 supply short in LVS
     - 
   * - chip-signoff-02
     - demmin_chip
     - sign-off, after the ECO stage, sealed GDS
     - 192
     - 11,142 (top only; 28,921 with the engine)
     - -16.52 (mem_dq read capture); -5.95 (shift-only scan heads); -1.27 (core_clk)
     - -340.8
     - met in func; -0.26 shift
     - 0
     - 0 (router)
     - 62.5%
   * - chip-signoff-03, route 1
     - demmin_chip
     - sign-off checks on the router's result (before the ECO)
     - 192
     - 11,158 (top only)
     - -0.03 (one dq enable)
     -
     - -0.99 dq enables (2 ns core_clk edge), -0.62 shift
     - 0
     - 0 (router)
     -
   * - chip-signoff-03, route 3
     - demmin_chip
     - sign-off checks on the router's result (before the ECO)
     - 192
     - 11,158 (top only)
     - +0.30
     - 0
     - -0.19 dq enables at slow, -1.02 shift
     - 0
     - 0 (router)
     -
   * - chip-signoff-03, full sign-off 1
     - demmin_chip
     - full sign-off after the incremental ECO, sealed GDS
     - 192
     - 11,158 (top only; 28,937 with the engine)
     - +0.30 func, +3.25 shift and capture
     - 0
     - -0.198 dq enables at slow; +0.036 elsewhere
     - 0
     - 0 (DRC clean)
     - 62.5%
   * - chip-signoff-03, full sign-off 2
     - demmin_chip
     - full sign-off, trunk nets at double width and enable delays
     - 192
     - 11,158 (top only)
     - +0.27 (36 clock nets without parasitics)
     - 0
     - +0.014 (same caveat)
     - 0
     - 0 (router); 36 opens (routing check and LVS) and 53 min-area markers
     -
   * - chip-signoff-04, ECO check 4
     - demmin_chip
     - clocks and electrical after the ECO (read registers at their SRAMs, far clock loads at 400 um)
     - 192
     - 11,158 (top only)
     - +0.32 (the ECO's own sessions)
     - 0
     - +0.043 (the ECO's own sessions)
     - 0
     - 0 (router)
     -
   * - chip-signoff-04, ECO check 6
     - demmin_chip
     - clocks, electrical and slack after the ECO (trunk flops, test clock feeds)
     - 192
     - 11,158 (top only)
     - -0.068 (one dq enable's output setup)
     - -0.068
     - +0.027
     - 0
     - 0 (router)
     -
   * - make-signoff-01
     - lzs_engine and demmin_chip
     - make signoff from a clean checkout (commit 31b4196)
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top -0.068 (one dq enable)
     - -0.068
     - engine +0.047; top +0.027
     - 0
     - 0 (DRC clean at both levels)
     - 62.3%
   * - release-1.0
     - demmin_chip
     - final layout (ECO check 7), sign-off and release runs (commit 248f56b)
     - 192
     - 11,158 (top only; 28,937 with the engine)
     - +0.327 func, +2.06 shift and capture
     - 0
     - +0.027
     - 0
     - 0 (DRC clean)
     - 62.3%
   * - make-signoff-02
     - lzs_engine and demmin_chip
     - make signoff from a clean checkout (commit ac67bd3); the top's scan stitch did not repeat
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top +0.190
     - 0
     - engine +0.047; top +0.025
     - 0
     - 0 (DRC clean at both levels)
     - 62.3%
   * - make-signoff-03
     - lzs_engine and demmin_chip
     - make signoff from a clean checkout (commit 90dfa72); the same top built a second time gave identical databases
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top +0.018 (one dq enable)
     - 0
     - engine +0.047; top +0.029
     - 0
     - 0 (DRC clean at both levels)
     - 62.3%
   * - engine-bench-01
     - lzs_engine
     - sign-off on its own testbench, on the layout of make-signoff-03
     - 192
     - 17,779
     - +0.209
     - 0
     - +0.047
     - 0
     - 0
     - 65.2%
   * - mem-branch-01
     - demmin_chip
     - clock tree stage, three trials of the memory clock branch (estimated wires)
     - 192
     - 11,158
     - memory pins +0.27 at the last trial
     -
     - memory pins +0.35 at slow
     -
     -
     -
   * - mem-branch-02
     - demmin_chip
     - sign-off (FAIL: branch supply pins open, port registers 0.70 ns after the mean)
     - 192
     - 11,158
     - +0.370
     - 0
     - +0.032
     - 0
     - 0 (DRC clean)
     - 62.4%
   * - mem-branch-03
     - lzs_engine and demmin_chip
     - sign-off PASS at both levels (the top from the clock tree stage on, commit 902ee07)
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top +0.504
     - 0
     - engine +0.047; top +0.030
     - 0
     - 0 (DRC clean at both levels)
     - 62.4%
   * - mem-branch-04
     - lzs_engine and demmin_chip
     - sign-off PASS at both levels and every own check (the top's ECO again, with the flow of commit b259b98)
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top +0.504
     - 0
     - engine +0.047; top +0.030
     - 0
     - 0 (DRC clean at both levels)
     - 62.4%
   * - make-signoff-04
     - lzs_engine and demmin_chip
     - release 1.0: make signoff in one call at commit 0e7184d, SIGNOFF PASS at both levels, every own check, release runs PASS
     - 192
     - 28,937 (engine 17,779, top 11,158)
     - engine +0.209; top +0.504
     - 0
     - engine +0.047; top +0.030
     - 0
     - 0 (DRC clean at both levels)
     - 62.4%
   * - eco1-01
     - demmin_chip (ECO 1)
     - three trials of the ECO 1 stage on release 1.0's database: two stopped at the fanout check, the third routed (938 to 0 violations) and stopped before writing
     - 192
     - 11,298 (top only, patched RTL)
     -
     -
     -
     - 0
     - 0 (router)
     -
   * - eco1-02
     - demmin_chip (ECO 1)
     - ECO 1 with sign-off: 30 checks passed, equiv failed on read_data (codes of the state flops that the design never takes)
     - 192
     - 11,298 (top only, patched RTL)
     - +0.504
     - 0
     - +0.030
     - 0
     - 0 (DRC clean)
     - 62.4%
   * - eco1-03
     - demmin_chip (ECO 1)
     - release 1.1: ECO 1 SIGNOFF PASS (31 checks) with --record, every own check and its run on a broken input
     - 192
     - 11,298 (top only, patched RTL; 29,077 with the engine)
     - +0.504
     - 0
     - +0.030
     - 0
     - 0 (DRC clean)
     - 62.4%
   * - make-signoff-05
     - lzs_engine, demmin_chip and demmin_chip (ECO 1)
     - release 1.1: make signoff in one call at commit 42fec87, release 1.0 and ECO 1 rebuilt byte for byte, SIGNOFF PASS at every level, every own check
     - 192
     - 29,077 (engine 17,779, top 11,298 with ECO 1)
     - engine +0.209; top +0.504
     - 0
     - engine +0.047; top +0.030
     - 0
     - 0 (DRC clean at every level)
     - 62.4%
   * - release12-01
     - demmin_chip (release 1.2)
     - release 1.2: the top laid out again on the patched copy, SIGNOFF PASS (30 checks) with --record, every own
       check and its run on a broken input; release 1.0's top rebuilt byte for byte in the same build
     - 192
     - 11,395 (top only, patched RTL; 29,174 with the engine)
     - +0.451
     - 0
     - +0.041
     - 0
     - 0 (DRC clean)
     - 62.5%
   * - make-signoff-06
     - lzs_engine and demmin_chip (release 1.2)
     - release 1.2: make signoff in one call at commit 3f49bfd, the top's database of release12-01 rebuilt byte for
       byte, SIGNOFF PASS at both levels, every own check
     - 192
     - 29,174 (engine 17,779, top 11,395)
     - engine +0.209; top +0.451
     - 0
     - engine +0.047; top +0.041
     - 0
     - 0 (DRC clean at every level)
     - 62.5%
   * - release13-01
     - demmin_chip (release 1.3)
     - GDS: the first layout with the corrections; sign-off's DRC failed TM1.b and TM2.b at split VSS straps, the
       stricter antenna deck two gates (202, 222)
     - 192
     - 29,174 (engine 17,779, top 11,395)
     - top +0.369
     - 0
     - top +0.033
     - 0
     - 5 sign-off DRC markers
     - 62.8%
   * - release13-02
     - demmin_chip (release 1.3)
     - GDS: release 1.3 signed off, SIGNOFF PASS (30 checks, recorded), no antenna gate over 200, no DRC window
       marker of ours
     - 192
     - 29,174 (engine 17,779, top 11,395)
     - engine +0.209; top +0.410
     - 0
     - engine +0.047; top +0.031
     - 0
     - 0 (DRC clean)
     - 62.8%
   * - make-signoff-07
     - lzs_engine and demmin_chip (release 1.3)
     - release 1.3: make signoff in one call at commit 3e84663, the top's database of release13-02 rebuilt byte for
       byte, SIGNOFF PASS at both levels, every own check, the antenna deck and the DRC windows among them
     - 192
     - 29,174 (engine 17,779, top 11,395)
     - engine +0.209; top +0.410
     - 0
     - engine +0.047; top +0.031
     - 0
     - 0 (DRC clean at every level)
     - 62.8%
