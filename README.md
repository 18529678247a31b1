# DEMMIN-LZS

DEMMIN-LZS is an FRF.9 LZS compression processor for 1,024 Frame Relay circuits. Frames arrive on an 8-bit bus, are
compressed with Stac LZS against the 2 KB history of their DLCI, and leave with the FRF.9 header on a second 8-bit
bus. Each DLCI's history and hash-head table live in an external 2M x 16 synchronous SRAM, and three on-chip context
slots rotate between the active, loading and draining roles so that a DLCI change on every frame is hidden behind the
frame before. The chip is built in IHP SG13G2 with a 91-pad ring, nine two-port SRAMs, one hardened partition
(`lzs_engine`, the matcher and encoder) and a top (`demmin_chip`), and runs its core at 100 MHz.

![Routed layout of demmin_chip](runs/layout.png)

The picture is the routed top of release 1.1 (run eco1-03, runs/eco1-03.rst), drawn by `make
eco1-picture` (flow/demmin_chip/floorplan_image.py): the top's cells green, the engine's own cells orange, the SRAMs
and pad groups labelled by role, supply pads red and the TopMetal power straps drawn, fill left out.

## Status

There are two releases. Release 1.0 is the layout that one `make signoff` call built from a clean checkout of commit
0e7184d (run make-signoff-04, recorded at commit 63b1458): `lzs_engine` SIGNOFF PASS (27 checks) and `demmin_chip`
SIGNOFF PASS (30 checks), every one of our own checks and each check's run on a broken input passing, and
`signoff run --release` passing at both levels on that build. Its RTL, flow scripts and databases are frozen, and
`make` still builds them byte for byte.

Release 1.1 is release 1.0 plus ECO 1, which adds the ring register `EXPANDED_FRAMES` (`READ_REG` 0x00A, the
compressed frames that leave longer than they would as a copy). The RTL, testbench and reference model changes are
patches in eco/eco1 that make applies to a copy, and the layout change is a scripted stage on release 1.0's final
database (doc/spec.rst, section ECO 1). ECO 1 adds 154 cells beside the ring interface and moves, removes or resizes
none. It is signed off as `demmin_chip-eco1` (signoff/demmin_chip_eco1.toml) on the layout of run eco1-03, built from
commit 6781233: SIGNOFF PASS, 31 checks with the frozen figures and goals, and every own check of release 1.0 run on it
with its run on a broken input (runs/eco1-03.rst). Its figures are in runs/signoff.csv. `signoff run --release` then
passed on `demmin_chip-eco1` (32 checks, record 16 of 16) and on `lzs_engine` (28 checks) on that build. One `make
signoff` call from a clean checkout of commit 42fec87 (run make-signoff-05, 211 minutes) built and signed off release
1.0 and then ECO 1, every step passing (engine 27 checks, release 1.0's top 30, ECO 1 31, each with its record),
rebuilt release 1.0's and ECO 1's final databases byte for byte, and wrote the hand-off views of release 1.1
(runs/make-signoff-05.rst). `signoff run --release` passed on that build as well, on the engine and on ECO 1.

The table gives release 1.1's figures, from run eco1-03 (the top) and make-signoff-04 (the engine, which ECO 1 does
not touch), unless the row names another run. make-signoff-05 built the same databases, and its sign-off matched
those figures (record 16 of 16).

| Target (specification) | Measured | Run |
|---|---|---|
| DS3 with a DLCI change on every 180-byte frame: 3,218 core cycles or less between output frames | 3,093 cycles | bench run test=workload (release 1.0 and the patched bench of 1.1) |
| 100 MHz at the slow corner, setup met in every mode (engine) | func +0.209 ns, TNS 0 | make-signoff-04 (engine sign-off) |
| Hold met at every corner (engine) | +0.047 ns | make-signoff-04 (engine sign-off) |
| 100 MHz at the slow corner, setup met in every mode (top) | func +0.504 ns (`mem_dq[9]` at its pin); shift and capture +2.82 ns; flat func +0.339 ns | eco1-03 |
| Hold met at every corner (top) | +0.030 ns (shift, capture and func at fast), func +0.099 ns at slow | eco1-03 |
| SRAM setup 3.5 ns and hold 1.0 ns at every memory pin, `mem_clk` at 13 pF, data lines at 9 pF and 4 pF | slow +0.504 and +0.446 ns, fast +1.010 and +1.840 ns (release 1.0; ECO 1 touches no memory pad net, and sign-off's output checks pass in eco1-03) | mem-branch-04, eco1-03 |
| Clock pin slew 150 ps at typical, port registers within 0.5 ns of their clock's mean | sign-off's clock check passes (24 of 24) | eco1-03 |
| Insertion delay 3.5 ns or less, pad to every flop and SRAM clock pin, core and frame domains | core_clk 1.368 to 2.814 ns (the new counter 2.033 to 2.041 ns), frame_clk 1.332 to 2.030 ns at slow | make eco1-insertion-delay in eco1-03 |
| Four-cycle slot latency at every slot | address to data at the engine's ports in 2 edges at slots 0, 1, 2 (cycles 3 and 4 are inside the engine) | make eco1-slot-latency in eco1-03 |
| Static IR drop within 3% (2% top, 1% engine) | engine 0.099%, top 0.339% (124.8 mW, 72.1 mW of it in the pads and 36.8 mW in the engine at its own full-rate workload) | eco1-03 |
| DRC and LVS clean, seal ring and fill, density | engine clean; top DRC clean on the sealed GDS (main rules and density), LVS clean, density clean (make eco1-chip-density) | eco1-03 |
| Full scan in 8 balanced chains on the frame data pins, within 10% | 7 chains of 778 to 780 flops and chain 1 of 795 with the counter's 16 flops, 2.2% apart | make eco1-scan-shift-chip in eco1-03 |
| No control output unknown after reset (four-state simulation) | none of 8 outputs and the dq enables X or Z in 12 us after rst_n | make eco1-reset-x in eco1-03 |
| `EXPANDED_FRAMES` as the interface specifies it | compared with a count taken from the pins at the end of every bench run, on RTL and both netlists | eco1-03 (bench, gatesim) |
| ECO 1 frozen figures: cells added, moved, removed, resized; nets rerouted | 154, 0, 0, 0 (bounds 154, 0, 0, 0); 425 (bound 520) | eco1-03 (frozen, goals) |
| About 30,000 logic cells (buffers and ties aside), WINDOW_BYTES 64 to 192 | 29,077 at W = 192 (engine 17,779, top 11,298 with ECO 1): about 900 short at the bound | eco1-03 |
| Mutants caught: 26 of 30 and 14 of 20 | engine 29 of 30 and 17 of 20 with its own bench alone; chip 27 of 30 and 18 of 20 | make-signoff-04 (engine), eco1-03 |
| Lines and branches covered: 90% | engine 99.5% and 99.6%; chip 98.9% and 97.7% | make-signoff-04 (engine), eco1-03 |

## Open items

- No bench run reads `EXPANDED_FRAMES` above 265, so bits 9 to 15 of its read path and its wrap are covered only by
  equivalence and the sign-off's proof against the RTL. A read path that returned only bits 8 to 0 at 0x00A passes every
  run.
- Hold at the fast corner is the thinnest margin (+0.030 ns on the fastest scan and functional paths), as in every
  earlier layout. The timing ECO repairs hold to a margin of its own and leaves no path short.
- The top's power counts the engine at its own full-rate workload (36.4 mW), which overstates the chip at its own
  throughput, where the engine's share was 13.8 mW (runs/engine-bench-01.rst). The top's own figure follows the
  testbench's workload run, which ECO 1's bench patch made longer (124.8 mW against 131.4 mW in release 1.0).
- The scan lockup latches open on the falling clock edge and are not held to the insertion limit, which is set for flop
  and SRAM clock pins. They reach 3.14 ns at that edge in release 1.0 (3.73 ns in make-signoff-03), and they work only
  in the test modes, whose timing sign-off meets.
- The planned size is about 900 logic cells above what the design reaches at the largest accepted window with ECO 1.

## Using it

The tools the project needs are those of the machine it was built on: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog
13, KLayout with the kit's DRC, density and seal ring scripts, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.
`rumur` (from Debian) is needed only for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the Python reference model's tests (also on the patched copy of release 1.1), the unit benches,
`signoff run --only lock,design,bench,mutants,coverage` at both levels of release 1.0 and on the top of release 1.1
(`demmin_chip-eco1`, the patched copy of ECO 1), the engine's flow through placement with its floorplan and constraint checks and
`signoff run --early`, the top's synthesis with `signoff run --early` on its netlist, and the short reset and crossing
runs of the bench. On a clean clone with an empty HOME it took 18.4 minutes here at commit 239319d, with ECO 1's bench,
mutants and coverage beside release 1.0's, while a flow ran beside it.

`make signoff` rebuilds both levels of release 1.0 from a clean checkout to GDS (the top with seal ring and fill),
then ECO 1 on release 1.0's final database, runs the sign-off command on the engine, on release 1.0's top and on ECO
1, our own checks on both tops with each check's run on a broken input, and writes the hand-off views of release 1.1
(GDS, LEF, Liberty per corner, netlist, sign-off's SPEF per corner and the SDC of each mode, with a manifest of
checksums) to `build/handoff/`. The engine's sign-off runs beside the top's build, the top's sign-off beside ECO 1's
build, and ECO 1's sign-off beside our checks of release 1.0. It prints one PASS or FAIL line for each step. Run
make-signoff-04 (release 1.0 alone) took 162 minutes in one call from a clean checkout at 8 threads: the engine's flow
43 minutes (its sign-off then ran beside the top's build), the top's flow 64 minutes from synthesis to the sealed GDS
(31 of them in detailed routing and 18 in the ECO), the top's sign-off 42
minutes, most of it DRC and LVS, and our checks with their runs on broken inputs and the hand-off views 13. Run
make-signoff-05 (release 1.0 and ECO 1) took 211 minutes, ECO 1 adding 35 minutes of build and about 50 of sign-off
and checks. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve chip-level bench runs, outside the sign-off tool |
| `make bench-resets`, `bench-resets-long` | the reset and crossing runs, with and without a random extra cycle on each synchronizer |
| `make pad-list` | writes doc/pads.rst, the pad list with board timing, from the routed top and the SDCs |
| `make floorplan-record` | writes doc/floorplan.rst, the floorplan record, from the routed top and engine |
| `make handoff` | the hand-off views under build/handoff/: sealed GDS, LEF and Liberty per corner of both levels, netlists, SPEF per corner, the SDC of each mode, and MANIFEST.txt with each file's checksum and the run that made it |
| `make model` | the two Murphi models of the context protocol (several minutes) |
| `make engine-finish`, `make chip-finish` | each level through GDS; each stage reruns only when its inputs' content changes |
| `make eco1-source`, `eco1-synth` | the patched copy of release 1.1 under build/eco1/src, and its synthesis |
| `make eco1-layout`, `eco1-build` | ECO 1 on release 1.0's final database, then finishing, GDS, seal ring and fill |
| `make signoff-eco1`, `eco1-own-checks`, `eco1-own-checks-fails`, `eco1-handoff` | sign-off, our checks and the hand-off views of release 1.1 |
| `make eco1-pad-list`, `eco1-floorplan-record`, `eco1-picture` | the pad list, floorplan record and layout picture from ECO 1's layout |
| `make outline` | the outline computation of the RTL freeze |
| `make scan-shift-engine`, `scan-shift-chip`, `reset-x`, `slot-latency` | our simulation checks |
| `make flat-timing`, `insertion-delay`, `tm2-spacing`, `utilization`, `chip-density` | our layout and timing checks |

Our own checks cover what the sign-off command does not measure: the scan shift through every chain, the four-state
reset simulation, flat timing across both levels (func, shift and capture), insertion delay from the clock pads,
TM2.bR spacing, utilization and the outline, and the slot latency. The SDCs set no clock-path slew limit, so no clock
slew script of our own is needed (the sign-off command holds clock pins to 150 ps at the typical corner). Each check
has a `-fails` target that runs it on a broken input and passes only when the check fails for that reason.

Build results go to `build/`, which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, context protocol, review table, integration notes, pad list, floorplan record |
| `rtl/` | hand-written Verilog, one module per file: `chip/` pad ring, `core/` units, `engine/` the partition, `lib/` cell wrappers |
| `tb/` | the self-checking chip-level testbench |
| `tests/unit/` | unit benches of the engine, the context and memory units, and the frame path |
| `tests/cases/` | inputs that our own checks generate or read |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (func, shift, and capture for the top) per level |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid, clock and ECO scripts |
| `scripts/` | our own checks, the GDS seal ring and fill, and the outline computation |
| `signoff/` | locked limits, sign-off configurations and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
