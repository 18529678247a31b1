# DEMMIN-LZS

DEMMIN-LZS is an FRF.9 LZS compression processor for 1,024 Frame Relay circuits. Frames arrive on an 8-bit bus, are
compressed with Stac LZS against the 2 KB history of their DLCI, and leave with the FRF.9 header on a second 8-bit
bus. Each DLCI's history and hash-head table live in an external 2M x 16 synchronous SRAM, and three on-chip context
slots rotate between the active, loading and draining roles so that a DLCI change on every frame is hidden behind the
frame before. The chip is built in IHP SG13G2 with a 91-pad ring, nine two-port SRAMs, one hardened partition
(`lzs_engine`, the matcher and encoder) and a top (`demmin_chip`), and runs its core at 100 MHz.

![Routed layout of demmin_chip](runs/layout.png)

The picture is the routed top of run chip-signoff-03 (runs/chip-signoff-03.rst, full sign-off 2), drawn by
`make chip-picture` (flow/demmin_chip/floorplan_image.py): the top's cells green, the engine's own cells orange, the
SRAMs and pad groups labelled by role, supply pads red and the TopMetal power straps drawn, fill left out.

## Status

Both levels have been taken from RTL to GDS. The engine is signed off (SIGNOFF PASS, rerun after every RTL change of
this pass). The top is not signed off. Its last full sign-off on the committed flow (chip-signoff-03, full sign-off 1)
ended SIGNOFF FAIL, and the classes still open are in signoff/pending with their figures. `make signoff` was not run
from a clean checkout in one call in this pass: each stage and check was run by its own make target or `signoff run`,
and the times are given below. The RTL is frozen (doc/spec.rst, sections RTL freeze and outline, and Changes after
the freeze), and the outline is the pad-limited 2,660 um die with a 1,935.36 um core.

| Target (specification) | Measured | Run |
|---|---|---|
| DS3 with a DLCI change on every 180-byte frame: 3,218 core cycles or less between output frames | 3,093 cycles | bench run test=workload |
| 100 MHz at the slow corner, setup met in every mode (engine) | func +0.21 ns, TNS 0 | engine sign-off of this pass |
| Hold met at every corner (engine) | +0.047 ns (fast) | engine sign-off of this pass |
| 100 MHz at the slow corner, setup met in every mode (top) | func +0.30 ns, shift and capture +3.25 ns; read capture met with the board's input edge | chip-signoff-03, full sign-off 1 and ECO check 3 |
| Hold met at every corner (top) | +0.032 ns worst over func, shift and capture at slow, typical and fast, with the ECO's enable delay step; full sign-off 1, before that step, had -0.198 ns on six dq enables at slow | chip-signoff-03, ECO check 3 (slack, clocks, electrical, parasitics, routing, antenna) |
| Clock pin slew 150 ps at typical | 154 ps on one frame_clk flop | chip-signoff-03, full sign-off 1 |
| Insertion delay 3.5 ns or less, pad to every flop and SRAM clock pin, core and frame domains | core_clk 1.58 to 3.60 ns at slow, over 3.5 ns only at one scan lockup latch; frame_clk 1.35 to 2.03 ns (the check fails on the latch) | make insertion-delay on chip-signoff-03, ECO check 3 |
| Four-cycle slot latency at every slot | address to data at the engine's ports in 2 edges at slots 0, 1, 2 (cycles 3 and 4 are inside the engine) | make slot-latency |
| Static IR drop within 3% (2% top, 1% engine) | engine 0.07%, top 0.15% (108.5 mW, 79.9 mW of it in the pads) | chip-signoff-03, full sign-off 1 |
| DRC and LVS clean, seal ring and fill, density | engine clean; top DRC clean on the sealed GDS (main rules and density, 2,636 s; the kit's 1,090 Pad.fR markers inside pad cells not counted), LVS clean, density clean | chip-signoff-03, full sign-off 1; make chip-density |
| Full scan in 8 balanced chains on the frame data pins | 8 chains of 778 to 780 flops: fin_data[i], a test_mode gate, engine chain i (466 or 467), the top's segment i (312 or 313), fout_data[i] | make scan-shift-engine, make scan-shift-chip |
| No control output unknown after reset (four-state simulation) | none of 8 outputs and the dq enables X or Z in 12 us after rst_n | make reset-x |
| About 30,000 logic cells (buffers and ties aside), WINDOW_BYTES 64 to 192 | 28,937 at W = 192 (engine 17,779, top 11,158): about 1,100 short at the bound | chip-signoff-03, full sign-off 1 |
| Mutants caught: 26 of 30 and 14 of 20 | engine 29 of 30 and 17 of 20 with its unit bench, 25 of 30 and 15 of 20 with the chip bench alone; chip 27 of 30 and 17 of 20 | engine sign-off of this pass, runs/mutants-03.rst, mutants-04.rst |
| Lines and branches covered: 90% | engine 99.5% and 99.6%; chip 98.9% and 97.7% | sign-offs of this pass |

## Open items

- Every `mem_dq` pad pin carries 10.29 pF: the 10 pF board load of the limits plus the pad's own 0.27 pF, while every
  bidirectional pad of the kit ends its delay tables at 10 pF. No pad choice closes it, so we read it as the kit's
  characterization falling short of the locked load (signoff/pending).
- One SRAM output (bank 2 history, A_DOUT[23]) carries 67.9 fF against its 64 fF at slow: its read register stands
  about 250 um from the pin. The read registers need placing beside their SRAM's pins.
- One frame_clk flop sees 154 ps of clock slew at typical (150 allowed). Drawing the trunk nets at double width
  left 36 clock nets open, which the router did not report but extraction, the routing check and LVS did (full
  sign-off 2), so it was taken out again.
- The committed flow's last layout (ECO check 3: the route of full sign-off 1 with the ECO's enable delay step)
  passed slack, parasitics, routing and antenna. DRC, LVS, IR and the rest last ran on full sign-off 1, whose layout
  differs only by the ECO's 7 enable delay cells and their nets.
- Our flat timing reads -3.52 ns at slow on paths inside the engine (hash tag to need registers, 12.7 ns of logic),
  which the engine's own sign-off meets at +0.21 ns. The cause is not yet found. Every other mode and corner meets
  setup, and hold is met everywhere (ECO check 3).
- A scan lockup latch at the head of segment 5 sees 3.60 ns of core_clk insertion at slow; every flop and SRAM clock
  pin is within 3.5 ns.
- The engine meets the random-mutant bar only with its unit bench as an extra bench, which a release does not count
  (25 of 30 with the chip bench alone). The five survivors change nothing at the chip's pins. Checks bound inside the
  design would see three of them, but sign-off allows no bench that reaches inside the design (runs/mutants-04.rst).
- The planned size is about 1,100 logic cells above what the design reaches at the largest accepted window.

## Using it

The tools the project needs are those of the machine it was built on: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog
13, KLayout with the kit's DRC, density and seal ring scripts, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.
`rumur` (from Debian) is needed only for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the Python reference model's tests, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the engine's flow through placement with its floorplan and constraint checks and
`signoff run --early`, the top's synthesis with `signoff run --early` on its netlist, and the short reset and crossing
runs of the bench. On a clean clone with an empty HOME it took 23 minutes here, with other runs on the machine.

`make signoff` rebuilds both levels from a clean checkout to GDS (the top with seal ring and fill), runs the sign-off
command on each level, our own checks and each check's run on a broken input, and writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, sign-off's SPEF per corner and the SDC of each mode, with a manifest of checksums) to
`build/handoff/`. The engine's sign-off runs beside the top's build, and our checks run three at a time. It prints one
PASS or FAIL line for each step. In this pass its steps were run one by one rather than in one call: the engine's
sign-off took 17 minutes, the top's flow 56 minutes from synthesis to the routed database plus 18 for the ECO and 5 for
the GDS with seal ring and fill, the top's sign-off 45 minutes with its DRC, and our checks about 20. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve chip-level bench runs, outside the sign-off tool |
| `make bench-resets`, `bench-resets-long` | the reset and crossing runs, with and without a random extra cycle on each synchronizer |
| `make pad-list` | writes doc/pads.rst, the pad list with board timing, from the routed top and the SDCs |
| `make handoff` | the hand-off views under build/handoff/: sealed GDS, LEF and Liberty per corner of both levels, netlists, SPEF per corner, the SDC of each mode, and MANIFEST.txt with each file's checksum and the run that made it |
| `make model` | the two Murphi models of the context protocol (several minutes) |
| `make engine-finish`, `make chip-finish` | each level through GDS; each stage reruns only when its inputs' content changes |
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
| `doc/` | specification, interface, unit interfaces, context protocol, review table, integration notes |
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
