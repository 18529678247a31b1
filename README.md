# DEMMIN-LZS

DEMMIN-LZS is an FRF.9 LZS compression processor for 1,024 Frame Relay circuits. Frames arrive on an 8-bit bus, are
compressed with Stac LZS against the 2 KB history of their DLCI, and leave with the FRF.9 header on a second 8-bit
bus. Each DLCI's history and hash-head table live in an external 2M x 16 synchronous SRAM, and three on-chip context
slots rotate between the active, loading and draining roles so that a DLCI change on every frame is hidden behind the
frame before. The chip is built in IHP SG13G2 with a 91-pad ring, nine two-port SRAMs, one hardened partition
(`lzs_engine`, the matcher and encoder) and a top (`demmin_chip`), and runs its core at 100 MHz.

![Routed layout of demmin_chip](runs/layout.png)

The picture is the routed top of release 1.3 (run release13-02, runs/release13-02.rst), drawn by `make
release13-picture` (flow/demmin_chip/floorplan_image.py): the top's cells green, the engine's own cells orange, the
SRAMs and pad groups labelled by role, supply pads red and the TopMetal power straps drawn, fill left out. The green
bands along the SRAMs' pin edges are the antenna diodes and tie cells of their inputs.

## Status

Release 1.3 is the current release. Its RTL is release 1.2's: the frozen RTL of release 1.0 with two sets of patches,
applied by make to a copy. ECO 1 (eco/eco1) adds the ring register `EXPANDED_FRAMES` (`READ_REG` 0x00A), and ECO 2
(eco/eco2) makes the frame-side reset drop `fin_ready` three `frame_clk` edges before it asserts and has a frame's
activation write its sequence number and reset state to the slot tag in one step. Release 1.3 lays the top out again
with four corrections to the layout (doc/spec.rst, section Release 1.3): no pdngen TopVia2 over the VDD pads' and the
bond pads' own, VDD pad straps in fingers under the slit width, fill held to its spacing corner to corner, and an
antenna diode and the tie cell beside each SRAM input. The engine is release 1.0's.

Release 1.3 is signed off on the build of run release13-02 (runs/release13-02.rst): `demmin_chip-release13`
(signoff/demmin_chip_release13.toml) SIGNOFF PASS with 30 checks, its figures recorded in runs/signoff.csv, and
`lzs_engine` SIGNOFF PASS (28 checks) on the same build. Our own checks of the top passed on that layout, the two new
ones among them: a stricter copy of the kit's antenna deck over the sealed GDS found no gate over the limit, and the
kit's main and extra rules in windows over the whole die found no marker in the top cell or the flow's vias. On release
1.2's GDS the same antenna deck failed six gates at 224 to 260, and windows cut from it showed the TV2, Slt.c.TM2 and
fill faults (runs/release13-01.rst). `signoff run --release` then passed on `demmin_chip-release13` on that build (31
checks, record 16 of 16) and on `lzs_engine` (28 checks). One `make signoff` call from a clean checkout of commit
3e84663 (run make-signoff-07, 90 minutes, runs/make-signoff-07.rst) then built and signed off both levels, every one of
its 27 steps passing, rebuilt the top's final database of release13-02 byte for byte, and wrote the hand-off views of
release 1.3.

Release 1.2 (run release12-01 and make-signoff-06, SIGNOFF PASS) stays buildable by `make release12-build` and `make
signoff-release12`, and release 1.0 (run make-signoff-04) by `make chip-build` and `make signoff-chip`. The flow's
corrections are switched on by release 1.3's make arguments alone. With them off, release 1.2's top was rebuilt byte
for byte at 8 threads with the first version of the changes (sha256 b35664086787..., as in release12-01, and the
engine as release 1.0's, c790f5660b91..., runs/release13-01.rst); the later changes lie under the same switches.
Release 1.1 was ECO 1 as a scripted stage on release 1.0's final database (run eco1-03, signed off as
`demmin_chip-eco1`). Release 1.2 no longer needs that stage, so eco/eco1/layout.tcl, eco/eco1/eco1.mk,
eco/eco1/eco1_checks.mk and signoff/demmin_chip_eco1.toml stay in the tree outside the build and CI, and run as they
stand at commit fd0ac4f.

The table gives release 1.3's figures, from run release13-02 (the top) and the engine's sign-off on the same build,
which is release 1.0's engine database, unless the row names another run. make-signoff-07 built the same databases,
and its sign-off matched those figures (record 16 of 16).

| Target (specification) | Measured | Run |
|---|---|---|
| DS3 with a DLCI change on every 180-byte frame: 3,218 core cycles or less between output frames | 3,093 cycles | bench run test=workload |
| 100 MHz at the slow corner, setup met in every mode (engine) | func +0.209 ns, TNS 0 | engine sign-off (release 1.0's database) |
| Hold met at every corner (engine) | +0.047 ns | engine sign-off |
| 100 MHz at the slow corner, setup met in every mode (top) | func +0.410 ns (`mem_dq[8]`'s enable at its pin); shift and capture +1.799 ns; flat func +0.339 ns | release13-02 |
| Hold met at every corner (top) | +0.031 ns (func, shift and capture at fast), +0.109 ns at slow | release13-02 |
| SRAM setup 3.5 ns and hold 1.0 ns at every memory pin, `mem_clk` at 13 pF, data lines at 9 pF and 4 pF | slow +0.410 and +0.472 ns, fast +0.986 and +1.840 ns | release13-02 |
| Clock pin slew 150 ps at typical, port registers within 0.5 ns of their clock's mean | sign-off's clock check passes (24 of 24), clock pin slew 84 ps | release13-02 |
| Insertion delay 3.5 ns or less, pad to every flop and SRAM clock pin, core and frame domains | core_clk 1.511 to 2.747 ns, frame_clk 1.273 to 1.973 ns at slow | make release13-insertion-delay in release13-02 |
| Four-cycle slot latency at every slot | address to data at the engine's ports in 2 edges at slots 0, 1, 2 (cycles 3 and 4 are inside the engine) | make release13-slot-latency in release13-02 |
| Static IR drop within 3% (2% top, 1% engine) | engine 0.099%, top 0.333% (124.9 mW, 72.1 mW of it in the pads and 36.8 mW in the engine at its own full-rate workload) | release13-02 |
| DRC and LVS clean, seal ring and fill, density | engine clean; top DRC clean on the sealed GDS (sign-off's main rules and density), the kit's main and extra rules in 49 windows over the die with no marker in the top cell or the flow's vias (1,272 listed, 178 inside the kit's cells), LVS clean, density clean | release13-02, make release13-drc-windows |
| Antenna ratio 200 on every gate, with the wire and gates inside the SRAMs and the engine | no gate over 200 in the kit's antenna deck counting a diode or driver only from the layer that joins it (release 1.2: six gates at 224 to 260) | make release13-antenna-gds in release13-02 |
| Full scan in 8 balanced chains on the frame data pins, within 10% | 780 to 782 flops, 0.3% apart | make release13-scan-shift-chip in release13-02 |
| No control output unknown after reset (four-state simulation) | none of 8 outputs and the dq enables X or Z in 12 us after rst_n | make release13-reset-x in release13-02 |
| No completed frame lost to a frame-side reset; `READ_DLCI` during a frame returns the state before or after its activation | the two bench checks of ECO 2 pass on release 1.3's RTL and both netlists (and fail on release 1.1's RTL, run release12-01) | release13-02 (bench, gatesim) |
| About 30,000 logic cells (buffers and ties aside), WINDOW_BYTES 64 to 192 | 29,174 at W = 192 (engine 17,779, top 11,395): about 800 short at the bound | release13-02 |
| Mutants caught: 26 of 30 and 14 of 20 | engine 29 of 30 and 17 of 20 with its own bench alone; chip 27 of 30 and 18 of 20 | engine sign-off, release13-02 |
| Lines and branches covered: 90% | engine 99.5% and 99.6%; chip 98.9% and 97.7% | engine sign-off, release13-02 |

## Open items

- No bench run reads `EXPANDED_FRAMES` above 265, so bits 9 to 15 of its read path and its wrap are covered only by
  equivalence and the sign-off's proof against the RTL. A read path that returned only bits 8 to 0 at 0x00A passes every
  run.
- Hold at the fast corner is the thinnest margin (+0.031 ns, +0.041 ns in release 1.2), as in every earlier layout.
  The timing ECO repairs hold to a margin of its own and leaves no path short.
- The top's power counts the engine at its own full-rate workload (36.4 mW), which overstates the chip at its own
  throughput, where the engine's share was 13.8 mW (runs/engine-bench-01.rst).
- The scan lockup latches open on the falling clock edge and are not held to the insertion limit, which is set for flop
  and SRAM clock pins. They work only in the test modes, whose timing sign-off meets.
- The reset sweep of the bench (test=sweep_frame_reset) excuses a lost frame whenever no input commit was seen inside
  the chip, so it passed on release 1.1 despite the lost frame. The frame_reset run now judges that case at the pins.
- The Murphi models still advance the sequence number at the commit. The RTL's order is listed among its departures
  in the context protocol and carried by the chip bench.
- Sign-off runs neither the kit's extra DRC rules on a design of this size nor an antenna count that sees inside the
  SRAMs and the engine, so our own checks run both. The DRC windows list three rules without failing on them: the
  recommended Pad.fR and Pad.d1R where each bond pad meets its kit pad cell (a 3 um metal exit against 7 um, Activ
  8.1 um from the opening against 11.2 um), and Seal.n, which needs the whole seal ring and which sign-off's DRC judges
  over the die. Markers inside the kit's cells are counted and not judged. The antenna check lets a gate up to a
  ratio of 220 stand (none in release 1.3).
- KLayout stopped without finishing on one DRC window in each of the two whole-die runs (a crash with signal 11 in
  the first), so the check runs such a window once more, and fails if it stops again.
- The flow's antenna repair counts a driver or diode wherever it joins a net, so a new route can leave a gate whose
  driver joins only through a higher metal just over the limit. Run release13-01 had one at 202, which the stricter
  deck found and the repair did not. Every SRAM input has its own diode for that reason.
- The planned size is about 800 logic cells above what the design reaches at the largest accepted window.

## Using it

The tools the project needs are those of the machine it was built on: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog
13, KLayout with the kit's DRC, density and seal ring scripts, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.
`rumur` (from Debian) is needed only for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the Python reference model's tests (also on release 1.2's patched copy, which is release 1.3's RTL), the unit
benches, `signoff run --only lock,design,bench,mutants,coverage` on the engine and on release 1.3's top
(`demmin_chip-release13`), the engine's flow through placement with its floorplan and constraint checks and `signoff
run --early`, release 1.3's synthesis with `signoff run --early` on its netlist, and the short reset and crossing runs
of the bench on the patched copy. On a clean clone with an empty HOME it took 9.5 minutes here at commit 3e84663, while a `make signoff` ran beside it.

`make signoff` rebuilds the engine and release 1.3's top from a clean checkout to GDS (the top with seal ring and
fill), runs the sign-off command on both, our own checks on release 1.3 with each check's run on a broken input, and
writes the hand-off views of release 1.3 (GDS, LEF, Liberty per corner, netlist, sign-off's SPEF per corner and the SDC
of each mode, with a manifest of checksums) to `build/handoff/`. The engine's sign-off runs beside the top's build,
and the top's sign-off beside the density deck on the unfilled GDS, the antenna deck, the kit's DRC in windows and the
checks that need no sign-off results. It prints one PASS or FAIL line for each step. Run make-signoff-07 took 90 minutes in one call from a clean checkout at
8 threads: the engine's flow 17 minutes (its sign-off then ran beside the top's build), the top's flow 26 minutes from
synthesis to the sealed GDS (9 of them in routing and 7 in the timing ECO), and the kit's DRC in windows 48 minutes,
beside the top's sign-off and our other checks. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve chip-level bench runs of release 1.0, outside the sign-off tool |
| `make bench-resets`, `bench-resets-long` | the reset and crossing runs of release 1.0, with and without a random extra cycle on each synchronizer |
| `make pad-list` | writes doc/pads.rst, the pad list with board timing, from release 1.0's routed top and the SDCs |
| `make floorplan-record` | writes doc/floorplan.rst, the floorplan record, from release 1.0's routed top and the engine |
| `make handoff` | the hand-off views under build/handoff/: sealed GDS, LEF and Liberty per corner of both levels, netlists, SPEF per corner, the SDC of each mode, and MANIFEST.txt with each file's checksum and the run that made it |
| `make model` | the two Murphi models of the context protocol (several minutes) |
| `make engine-finish`, `make chip-finish` | each level of release 1.0 through GDS; each stage reruns only when its inputs' content changes |
| `make release13-finish`, `release13-build` | release 1.3's top: the top's flow with the layout corrections on the patched copy, then seal ring and fill |
| `make signoff-release13`, `release13-own-checks`, `release13-own-checks-fails`, `release13-handoff` | sign-off, our checks and the hand-off views of release 1.3 |
| `make release13-pad-list`, `release13-floorplan-record`, `release13-picture` | the pad list, floorplan record and layout picture from release 1.3's layout |
| `make release12-source`, `release12-finish`, `release12-build` | release 1.2's patched copy under build/release12/src, the top's flow on it as released, then seal ring and fill |
| `make signoff-release12`, `release12-own-checks`, `release12-own-checks-fails`, `release12-handoff` | sign-off, our checks and the hand-off views of release 1.2 |
| `make release12-bench`, `release12-bench-resets`, `release12-bench-resets-long` | the chip bench and its reset runs on the patched copy |
| `make release12-pad-list`, `release12-floorplan-record`, `release12-picture` | the pad list, floorplan record and layout picture from release 1.2's layout |
| `make chip-build`, `signoff-chip` | release 1.0's top with seal ring and fill, and its sign-off |
| `make outline` | the outline computation of the RTL freeze |
| `make scan-shift-engine`, `scan-shift-chip`, `reset-x`, `slot-latency` | our simulation checks |
| `make flat-timing`, `insertion-delay`, `tm2-spacing`, `utilization`, `chip-density`, `antenna-gds`, `drc-windows` | our layout and timing checks |

Our own checks cover what the sign-off command does not measure: the scan shift through every chain, the four-state
reset simulation, flat timing across both levels (func, shift and capture), insertion delay from the clock pads,
TM2.bR spacing, utilization and the outline, the slot latency, antenna ratios on the GDS with the inside of the macros
(scripts/antenna/antenna_gds.py, a stricter copy of the kit's antenna deck made at run time), and the kit's main and
extra DRC rules over the whole die in 49 overlapping windows run eight at a time (scripts/gds/drc_windows.py). The SDCs set no clock-path slew limit, so no clock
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
| `eco/` | the patches of ECO 1 and ECO 2 to the frozen RTL, testbench and model, and ECO 1's layout stage of release 1.1 |
| `designs/` | the design descriptions of the engine and of release 1.2's top, which is also release 1.3's |
| `runs/` | the table of runs and a record of each run that decided something |
