engine-place-02: the engine placed at WINDOW_BYTES = 192
=======================================================

The first synthesis of both levels (engine-place-01 at W = 128 and chip-place-01) counted 13,878 logic cells in the
engine and 11,231 in the top, about 25,100 in all against the planned 30,000. The engine grows by about 61 cells a
window byte (7,783 at 64, 10,401 at 128, 13,184 at 192 in a flat Yosys run), so the accepted maximum of 192 comes
nearest the plan, and WINDOW_BYTES was set to 192. The chip then counts about 29,000 logic cells, which is still
about 1,000 short of the plan at the bound; no function was added to close the gap.

The engine was synthesized with scan flops and its clock gates kept, floorplanned with its slot ports on the north and
east edges, and placed with timing repair at the slow and fast corners (make engine-place, 8 threads).

.. code-block:: text

   logic_cells 17779            (flops 3,729, clock gates 37)
   chain 0 length 933 ... chain 3 length 932   clocks 1 lockups 0 flops 3729
   Design area 404401 um^2 57% utilization.
   wns slow setup 0.570 hold 0.279
   tns slow setup 0.000 hold 0.000
   wns fast setup 2.366 hold 0.080

.. list-table::
   :header-rows: 1

   * - Figure
     - W = 128 (engine-place-01)
     - W = 192 (engine-place-02)
   * - Logic cells
     - 13,878
     - 17,779
   * - Setup WNS, slow
     - +0.93 ns
     - +0.57 ns
   * - Hold WNS, fast
     - +0.09 ns
     - +0.08 ns

The worst setup endpoints are the window's match and valid vectors and the scan enable's fanout into the window's
scan flops; the one-cycle match loop itself closes with margin. Slack here is with ideal clocks and placement
parasitics only. Not checked in this run: the clock tree, routing and extraction.
