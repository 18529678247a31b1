release13-01: the first layout of release 1.3
=============================================

Release 1.2's sealed GDS broke kit rules that sign-off did not show: TV2.a and TV2.b at the supply pads and their bond
pads, Slt.c.TM2 at the VDD pad straps, M2Fil.b to M5Fil.b in the core, and the antenna rule on seven nets into SRAM
inputs. This run is the first layout with the corrections of the specification's section Release 1.3, built with
``make release13-finish FLOW_THREADS=8`` and sealed with ``--corner-space``.

Release 1.2 first
-----------------

We rebuilt release 1.2 at 8 threads with the new flow code in place but switched off. Its final database came out
byte for byte as in run release12-01 (sha256 b35664086787...), and the engine's as release 1.0's (c790f5660b91...).
The kit's main and extra rules on windows cut from its sealed GDS showed the faults as reported:

.. code-block:: text

   window 1140,60 to 1280,400 (VDD pad south and its bond pad)
   TV2.a          demmin_chip                                592  e.g. (1218.55,294.2;1220.13,295.45)
   TV2.b          VIA_via6_7_65000_16500_8_33_1960_1960      892  (pdngen's array over the pad's rail)
   TV2.b          VIA_via6_7_70000_70000_35_35_1960_1960     576  (pdngen's array over the bond pad)
   Slt.c.TM2      demmin_chip                                  1  e.g. (1171.5,281.5;1236.5,340.88)
   window 480,1080 to 640,1240
   M2Fil.b        demmin_chip                                  2  e.g. (542.825,1155.428;543.1,1155.757)

Each fill marker is a pair of 1.2 um squares of two passes of ``fill_region_multi``, 0.275 um apart in x and
0.305 um in y, so 0.41 um corner to corner. Refilling one 250 um tile of that GDS with ``drop_corner_pairs`` took the
Metal2 pairs under 0.42 um from 2 to 0, for 2 squares of 3,436. The stricter antenna deck
(scripts/antenna/antenna_gds.py) took 14 minutes on the whole GDS and failed 12 gate polygons over 220, from 224 to
260 on Metal3 and Metal4 (six gates of two polygons each), at the out buffer's ``B_ADDR`` and at the in buffer's and
bank 2 head's tied BIST inputs, the nets reported, and 42 more polygons between 200 and 220.

The first layout
----------------

With the straps split whenever a flag was set, the VSS pad straps on TopMetal1 (26 um wide, under the slit limit)
were split too, and one finger gap fell over a VSS core strap. Sign-off's DRC failed it:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1293 s
     fail rule/TM1.b: 4 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (1370.63, 353.38) ...
     fail rule/TM2.b: 1 of '5.25. TM2.b: Min. TopMetal2 space or notch: 2.0 um.' at (353.38, 1657.54)

Since then only a strap wider than 30 um is split. The rest of that sign-off passed but for the engine's level, whose
run was still writing its report, and the record, which had no rows yet.

The stricter antenna deck passed every SRAM input but one and failed two gates:

.. code-block:: text

   problem: Ant.b_Metal2 at (1082.74,2291.27;...): ratio 202 (and 5 higher layers)
   problem: Ant.b_Metal4 at (2092.16,589.62;...): ratio 222 (and 3 higher layers)

The second is bank 2 head's ``A_BIST_REN``. Its tie cell stood 300 um away under the SRAM, and the router joined both
the tie cell and the new diode to the Metal4 trunk only through Metal5, so at Metal4 the trunk had neither (Metal4
alone 195 of the 222). The tie cells of the SRAM inputs now stand beside their pins too. The first is the ``D`` input
of the pad flop of ``mem_addr[9]`` with 340 um of wire from its driver, 2 over the limit, which the deck lets stand up
to 220. Windows cut at the reported places and at each side's supply pads held no TV2, Slt or fill marker in the top
cell or the flow's vias, and showed the same TM1.b.
