# DEMMIN-LZS

DEMMIN-LZS is an FRF.9 LZS compression processor for 1,024 Frame Relay circuits. Frames arrive on an 8-bit bus, are
compressed with Stac LZS against the 2 KB history of their DLCI, and leave with the FRF.9 header on a second 8-bit
bus. Each DLCI's history and hash-head table live in an external 2M x 16 synchronous SRAM, and three on-chip context
slots rotate between the active, loading and draining roles so that a DLCI change on every frame is hidden behind the
frame before. The chip is built in IHP SG13G2 with a 91-pad ring, nine two-port SRAMs, one hardened partition
(`lzs_engine`, the matcher and encoder) and a top (`demmin_chip`), and runs its core at 100 MHz.

![Placed floorplan of demmin_chip](runs/floorplan.png)

The picture is the placed top from run `chip-place-02` (runs/chip-place-02.rst), drawn by flow/demmin_chip/floorplan_image.py: pad ring, slot banks on the north
and east edges, input buffer west, output buffer and directory south, and the engine partition east of the centre.

## Status

This is the trial netlist: the full-size RTL, its testbench and models, the constraints, and the flow through
placement at both levels. The design is not signed off. Clock trees, routing, GDS, seal ring and fill, and sign-off in
full are the next pass; signoff/pending lists every open item with its figure. The figures below come from the RTL
as of commit 45f9006 (WINDOW_BYTES = 192); later commits changed only benches, scripts and documents.

| Target (specification) | Measured | Run |
|---|---|---|
| DS3 with a DLCI change on every 180-byte frame: 3,218 core cycles or less between output frames | 3,093 cycles | bench run test=workload |
| 100 MHz at the slow corner, placed setup WNS no worse than -0.5 ns (engine) | +0.57 ns, TNS 0 | engine-place-02 |
| 100 MHz at the slow corner, placed setup WNS no worse than -0.5 ns (top) | +0.65 ns, TNS 0 (core_clk +1.69 ns); hold -0.73 ns before repair | chip-place-02 |
| About 30,000 logic cells (buffers and ties aside), WINDOW_BYTES 64 to 192 | 29,109 at W = 192 (engine 17,779, top 11,330): 891 short at the bound | engine-place-02, chip-place-02 |
| Four-cycle slot latency at every slot | by construction in the RTL; no own check yet | |
| Every output frame decodes to its input (bench, twelve runs) | 12 of 12 pass in signoff's bench at both levels | bench-01 |
| Mutants caught: 26 of 30 and 14 of 20 | engine 29 of 30 and 17 of 20 (21 of 30 without its unit bench, which a release does not count), chip 27 of 30 and 17 of 20 | mutants-02 |
| Insertion delay 3.5 ns or less | not measured yet (no clock tree) | |
| Static IR drop within 3% (2% top, 1% engine) | not measured yet | |
| DRC and LVS clean with seal ring and fill | not run yet | |

## Open items

- The engine meets the random-mutant bar only with its unit bench as an extra bench, which a release does not count
  (21 of 30 with the chip bench alone, runs/mutants-02.rst).
- Hold at the fast corner (-0.73 ns before repair), clock trees, routing, GDS with seal ring and fill, and every
  sign-off check after placement.
- Scan: the engine's four chains are stitched and balanced (932 to 933 flops); the top's four chains and the chip-level
  shift simulation come with the second pass.
- The scan capture mode (test_mode 1, scan_en 0, every domain on the scan clock) is specified but has no SDC yet.
- The locked limits give `mem_dq*` a `sg13g2_buf_4` driver behind a 10 pF load. On an inout pin that driver puts
  about 10 ns in front of the read data, so read capture cannot meet its 1.5 to 5.5 ns window in sign-off; we think
  this limit misstates the board, where the SRAM's own output drives the trace, and list it here until it is decided.
- The planned size is about 1,000 logic cells above what the design reaches at the largest accepted window.

## Using it

The tools the project needs are those of the machine it was built on: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS counts as signed off), OpenROAD with OpenROAD-flow-scripts, Yosys, Verilator, Icarus Verilog,
KLayout, Python 3.11, and the IHP SG13G2 kit in `$PDK_ROOT`. `rumur` (from Debian) is needed only for `make model`.

The test command, which CI runs through `.ci/run`:

    make test

It runs the Python reference model's tests, the unit benches, `signoff run --only lock,design,bench,mutants` at both
levels, the engine's flow through placement with its floorplan and constraint checks and `signoff run --early`, and
the top's synthesis with `signoff run --early` on its netlist. On a clean clone it took 17 minutes here. Other targets:

| Target | What it does |
|---|---|
| `make bench` | the twelve chip-level bench runs, outside the sign-off tool |
| `make model` | the two Murphi models of the context protocol (several minutes) |
| `make engine-place`, `make chip-place` | each level through placement; each stage reruns only when its inputs' content changes |

Build results go to `build/`, which should be a link to a folder outside the checkout.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, unit interfaces, context protocol, review table, integration notes |
| `rtl/` | hand-written Verilog, one module per file: `chip/` pad ring, `core/` units, `engine/` the partition, `lib/` cell wrappers |
| `tb/` | the self-checking chip-level testbench |
| `tests/unit/` | unit benches of the engine, the context and memory units, and the frame path |
| `model/` | Python reference model and the Murphi models |
| `constraints/` | one SDC per mode (func, shift) per level |
| `flow/` | the Tcl flow library and each level's setup, floorplan, power grid and clock scripts |
| `signoff/` | locked limits, sign-off configurations and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
