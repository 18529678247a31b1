# DEMMIN-LZS

DEMMIN-LZS is an FRF.9 LZS compression processor for 1,024 Frame Relay circuits. Frames arrive on an 8-bit bus, are
compressed with Stac LZS against the 2 KB history of their DLCI, and leave with the FRF.9 header on a second 8-bit
bus. Each DLCI's history and hash-head table live in an external 2M x 16 synchronous SRAM, and three on-chip context
slots rotate between the active, loading and draining roles so that a DLCI change on every frame is hidden behind the
frame before. The chip is built in IHP SG13G2 with a 91-pad ring, nine two-port SRAMs, one hardened partition
(`lzs_engine`, the matcher and encoder) and a top (`demmin_chip`), and runs its core at 100 MHz.

![Routed layout of demmin_chip](runs/layout.png)

The picture is the routed top of run `chip-signoff-02` (runs/chip-signoff-02.rst), drawn by `make chip-picture`
(flow/demmin_chip/floorplan_image.py): pad ring with bond pads, slot banks on the north and east edges, input buffer
west, output buffer and directory south, the engine partition in the middle, and the placed cells and fill around it.

## Status

Both levels have been taken from RTL to GDS. The engine is signed off (SIGNOFF PASS, run engine-signoff-01). The top is
not signed off: its last sign-off run ended SIGNOFF FAIL, and signoff/pending lists every open item with its
figure. The RTL is frozen (doc/spec.rst, section RTL freeze and outline), and the outline is the pad-limited
2,660 um die with a 1,935.36 um core. The figures below are from the runs named in the last column, on the RTL of the
commit that declares the freeze.

| Target (specification) | Measured | Run |
|---|---|---|
| DS3 with a DLCI change on every 180-byte frame: 3,218 core cycles or less between output frames | 3,093 cycles | bench run test=workload |
| 100 MHz at the slow corner, setup met in every mode (engine) | func +0.21 ns, shift +12.21 ns, TNS 0 | engine-signoff-01 |
| Hold met at every corner (engine) | +0.05 ns (fast) | engine-signoff-01 |
| 100 MHz at the slow corner, setup met in every mode (top) | core_clk paths met except the -1.27 ns directory path after the ECO; -16.52 ns from the mem_dq read capture that the locked driver limit causes; shift +1.62 ns | chip-signoff-02 |
| Hold met at every corner (top) | func met at every corner; shift and capture -0.258 ns on one crossing | chip-signoff-02 |
| Insertion delay 3.5 ns or less, pad to every flop and SRAM clock pin, core and frame domains | core_clk 1.79 to 3.28 ns, frame_clk 1.64 to 2.99 ns (slow corner, engine flops included) | make insertion-delay |
| Four-cycle slot latency at every slot | address to data at the engine's ports in 2 edges at slots 0, 1, 2, for history and head table (cycles 1 and 2; 3 and 4 are inside the engine) | make slot-latency |
| Static IR drop within 3% (2% top, 1% engine) | engine 0.07%, top 0.15% on VDD and on VSS (102.7 mW, 74.2 mW of it in the pads) | engine-signoff-01, chip-signoff-02 |
| DRC and LVS clean, seal ring and fill, density | engine 0 and clean; top LVS clean with seal ring and fill, density clean (make chip-density); sign-off DRC of the sealed GDS (run signoff_chip_drc, main rules and density): one TopMetal1 spacing marker at the north VSS pad strap, density passed, the kit's 1,090 Pad.fR markers between bond pads and I/O cells not counted | engine-signoff-01, chip-signoff-02 |
| Full scan in 8 balanced chains on the frame data pins | 8 chains of 778 to 780 flops (engine 466 or 467, top segments 312 or 313) | make scan-shift-engine, make scan-shift-chip |
| No control output unknown after reset (four-state simulation) | none of 8 outputs and the dq enables X or Z in 12 us after rst_n | make reset-x |
| About 30,000 logic cells (buffers and ties aside), WINDOW_BYTES 64 to 192 | 28,921 at W = 192 (engine 17,779, top 11,142): 1,079 short at the bound | engine-signoff-01, chip-signoff-02 |
| Mutants caught: 26 of 30 and 14 of 20 | engine 29 of 30 and 17 of 20 with its unit bench (23 of 30 and 15 of 20 with the chip bench alone), chip 27 of 30 and 17 of 20 | engine-signoff-01, chip-signoff-02 |
| Lines and branches covered: 90% | engine 99.5% and 99.6%; chip passes (both in CI) | engine-signoff-01 |

## Open items

- The locked limits give `mem_dq*` an `sg13g2_buf_4` driver behind a 10 pF load. On an inout pin that driver puts
  about 10 ns in front of the read data, so read capture cannot meet its 1.5 to 5.5 ns window (setup -16.52 ns at the slow
  corner), and the driver's own 1.2 pF capacitance limit is broken by the 10 pF. We think this limit misstates the
  board, where the SRAM's own output drives the trace, and list both as pending.
- The engine meets the random-mutant bar only with its unit bench as an extra bench, which a release does not count
  (23 of 30 with the chip bench alone). The mutants left change nothing that the documents constrain at the chip's
  pins (tb/README.rst).
- The capture mode (test_mode 1, scan_en 0) is not among the locked limits' modes, so sign-off does not time it; our
  flat timing script does (setup met, hold -0.258 ns on one crossing).
- The planned size is about 1,100 logic cells above what the design reaches at the largest accepted window.
- The ECO stage (flow/demmin_chip/eco.tcl) closed the hold misses of the first sign-off but left new misses: a
  directory path at -1.27 ns, one dq enable 0.086 ns short of setup, 43 capacitance and 11 slew misses on long nets,
  one antenna net, and the fin_data paths into the scan segments' first flops (-5.95 ns under the functional crossing
  bound, although they exist only in shift mode). A core_clk trunk net runs round the engine with 830 ps of slew. Each
  stands in signoff/pending with its figure, and runs/chip-signoff-02.rst gives the causes and the next fixes.
- One TopMetal1 spacing marker (TM1.b, 1.12 um) where the north VSS pad strap meets the end of a VDD strap that the
  power grid draws after the pad straps.
- equiv and rtl cannot be told that the flow rewires the engine's scan inputs, because [[inserted]] names only ports
  of the top (a 'tool:' row in signoff/pending). Every register and output is proved.

## Using it

The tools the project needs are those of the machine it was built on: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog
13, KLayout with the kit's DRC, density and seal ring scripts, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`.
`rumur` (from Debian) is needed only for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the Python reference model's tests, the unit benches, `signoff run --only lock,design,bench,mutants,coverage`
at both levels, the engine's flow through placement with its floorplan and constraint checks and
`signoff run --early`, and the top's synthesis with `signoff run --early` on its netlist. On a clean clone it took
22 minutes here.

`make signoff` rebuilds both levels from a clean checkout to GDS (the top with seal ring and fill), runs the sign-off
command on each level, our own checks and each check's run on a broken input, and writes the hand-off views (GDS, LEF,
Liberty per corner, netlist, SPEF and the SDC of each mode) to `build/handoff/`. It
prints one PASS or FAIL line for each step. In this pass its steps were run one by one rather than in one call, and
took about two and a half hours together. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve chip-level bench runs, outside the sign-off tool |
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
