# Seal ring and fill

The flow writes `6_final.gds` without a seal ring and without fill. We add both to the GDS alone,
as plain shapes in the top cell `demmin_chip`, and write `6_final_sealed.gds` beside it. The cells,
their places and the routing stay as the flow wrote them, so the GDS still matches the routed
database. There is no wrapper cell above `demmin_chip`, and no Activ or GatPoly lies over any cell.

## Seal ring

The kit's `sealring.py` draws the `sealring` PCell of SG13_dev as large as the die, so that
its EdgeSeal.boundary is the die's edge. `seal_fill.py` then flattens it into the top cell. Its metal
ring lies 32.2 to 36.4 um inside the die's edge, and the bond pads start 70 um in, which leaves
33.6 um between them. The kit asks for 7.5 um between a pad opening and the seal ring (Pad.d) and
recommends 25 um for wire bonding (Pad.dR). The script stops if any cell comes within 25 um of the ring.

## Fill

Fill is drawn on the fill datatype (22) of each layer that the density rules count. It keeps 4.9 um
from the seal ring (Seal.b) and stays out of the nofill and slit layers and out of NoMetFiller. The
die is cut into tiles of 250 um, which four processes fill in parallel. Fill keeps half its spacing
inside each tile, so that the fill of two tiles never comes closer than its own spacing. Each layer
is filled in up to three passes, and each later pass uses smaller shapes in what the previous pass
left. The sizes follow the kit's fill rules. KLayout's `fill_region_multi` keeps the spacing between its passes along
x and y but not across a corner, so with `--corner-space` (release 1.3 on) the later of two shapes that come closer
than the layer's fill space, measured corner to corner as MFil.b measures it, is dropped. Release 1.2's sealed GDS had
such pairs 0.41 um apart on Metal2 to Metal5.

| Layers | Shapes (um) | Spacing (um) | Clearance (um) | Rules |
|---|---|---|---|---|
| Activ and GatPoly | 4.6 x 4.6 Activ crossed by a 5.0 x 2.0 GatPoly bar, then 2.0 x 2.0 with a 2.4 x 1.0 bar | 1.0 | 1.5 to any cell outline | AFil.a, a1, b, c, c1, d, e, i; GFil.a, b, c, d, e, f, j |
| Metal1 to Metal5 | 5.0 x 5.0, then 2.0 x 2.0, then 1.2 x 1.2 | 1.2, then 0.42 | 0.42 to Metal1, 0.6 to Metal2 to Metal5 | MFil.a1, a2, b, c, d |
| TopMetal1, TopMetal2 | 10 x 5, then 5 x 5 | 3.0 | 3.0 | TM1Fil.a, a1, b, c, d and TM2Fil alike |

Activ and GatPoly fill go wherever they fit, because the cells give most of their density. The
GatPoly bar crosses the Activ square and overhangs it by 0.2 um, as the kit's own fill draws them.
Metal fill aims each tile at 47.5%, the middle of the global limits (35 to 60% for Metal1 to Metal5,
25 to 70% for the top metals). A tile whose own metal already reaches that gets no fill, and one
that needs less than a full fill keeps an evenly spread share of the fill shapes.

The kit's pads, I/O fillers, corners and bond pads take no metal fill at all. The SRAMs take none
on Metal1 to Metal4, which they draw themselves, but Metal5 and the top metals are filled over them.
Our own engine is filled like the rest of the top, with spacing to its shapes.

## Targets

| Target | Does |
|---|---|
| `chip-sealed-gds` | `6_final_sealed.gds` from `6_final.gds`, again whenever the input's content or `seal_fill.py` changes |
| `chip-density` | the kit's density deck on the sealed GDS, once for each sealed GDS, and fails on any marker |
| `chip-density-before` | the same deck on `6_final.gds`, for the before column of `chip-density` |
| `chip-corner-drc` | the kit's main and extra rules on the south-west corner, with and without seal ring and fill, and fails on any marker that only the sealed GDS has |
| `chip-seal-drc` | the kit's seal ring rules over the whole sealed die |
| `drc-windows` | the kit's main and extra rules over the whole die in 49 overlapping windows, eight at a time (drc_windows.py); fails on any marker in the top cell or the flow's via cells |
| `standin-gds` | a stand-in for `6_final.gds` in `build/gds/standin` |
| `standin-*` | each chip target above, on the stand-in |
| `standin-checks` | all of them on the stand-in |

The density and corner checks are our own pre-checks, since the sign-off runs the density rules
itself.
Sign-off reads `6_final_sealed.gds` only once `signoff/demmin_chip.toml` names it as `files.gds` and
sets `density = true` under `[decks]`.

The corner window is 400 um square and holds the corner cell, the first pads of both sides, their
bond pads and the corner of the core. The band along the die's edge, 60 um wide, is checked with it,
so that the seal ring and its Passiv ring stay whole. Shapes cut at the window's inner edges make
markers of their own there, so markers of the top cell within 2 um of those edges are left out of the
comparison. Markers that the plain window has too are not counted. Most come from the kit's cells (bond
pad against I/O cell, for example), but the comparison would also pass over a fault of the flow's own
that both windows hold, as release 1.2's pdngen vias over the VDD pads' own (TV2.a, TV2.b) were, had they
lain in this window. `drc-windows` judges every marker in the top cell and the flow's vias instead, with
no comparison, over the whole die.

## Results

We first tested on a stand-in, built by `standin-gds` before the chip was routed. It holds the
engine's routed GDS, the kit's I/O cells, bond pads and SRAMs, and the standard cells of the chip's
placed database (`3_place.odb`), all at the chip's places, with the flow's filler cells in every
empty site. It has no top-level routing and no power grid. The routed chip's `6_final.gds` then
went through the same targets. The table gives the kit's density deck on the chip before and after
sealing, and on the stand-in after sealing.

| Layer | Chip before | Chip after | Stand-in after | Limits |
|---|---|---|---|---|
| Activ | 30.40% | 37.67% | 38.67% | 35 to 55% |
| GatPoly | 13.25% | 16.46% | 17.08% | at least 15% |
| Metal1 | 25.78% | 42.82% | 42.91% | 35 to 60% |
| Metal2 | 18.82% | 38.36% | 41.09% | 35 to 60% |
| Metal3 | 36.11% | 47.34% | 49.76% | 35 to 60% |
| Metal4 | 35.26% | 49.57% | 50.66% | 35 to 60% |
| Metal5 | 31.68% | 50.82% | 50.19% | 35 to 60% |
| TopMetal1 | 35.71% | 50.64% | 48.85% | 25 to 70% |
| TopMetal2 | 34.07% | 46.09% | 46.65% | 25 to 70% |

Before fill the deck gave 99 markers on the chip: the global minima of Activ, GatPoly, Metal1,
Metal2 and Metal5, and 94 windows of 800 um on Metal1 to Metal5 under 25%. After fill it gave none
on either layout. Activ is the tightest layer. With no device layer allowed over a cell, its fill
only reaches the ring between pads and core, the macros' halos, the gaps between bond pads and the
strip between seal ring and bond pads.

| Step | Chip | Stand-in |
|---|---|---|
| `*-sealed-gds` (seal ring and fill, four processes) | 174 to 185 s | 68 to 97 s |
| `*-density-before` | 35 min | 16 to 18 min |
| `*-density` | 10 to 11 min | 6 to 9 min |
| `*-corner-drc` (two windows, `--mp 4`) | 6 to 7 min | 5 to 6 min |
| `*-seal-drc` | 8 to 10 min | 3 to 4 min |

The runs shared the machine with other jobs, so their times vary. The deck is slowest before fill,
when it writes out every window under its limit.

In the corner window the seal ring and fill added no marker, on the chip or the stand-in. Both
windows have the same 2,117 markers without fill, which the comparison leaves aside. They lie in
the kit's I/O cells, bond pads and SRAM, between them (Pad.fR, NW.e), and where the clip cuts
shapes. The seal ring rules passed over the whole die of both.
