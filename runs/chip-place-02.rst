chip-place-02: the top placed with the engine at WINDOW_BYTES = 192
===================================================================

The top was synthesized, floorplanned and placed again (make chip-place) with the views of the engine routed at
W = 192, whose block is larger than at W = 128. The floorplan scripts found every object by query as before, and the
engine still fits just east of the centre with its slot pins facing the banks. The picture is runs/floorplan.png,
written from this run's 3_place.odb by flow/demmin_chip/floorplan_image.py.

Timing was read with flow/lib/report_timing.tcl at the slow and fast corners (placement parasitics, ideal clocks,
the SRAMs', pads' and engine's Liberty):

.. code-block:: text

   wns slow setup 0.650 hold -0.683
   tns slow setup 0.000 hold -27.229
   wns fast setup 3.688 hold -0.728
   max_delay/setup group core_clk:  u_core/u_directory/read_data_q[11]/D   9.49  7.80  1.69 (MET)
   max_delay/setup group mem_clk:   mem_addr[4] (output)                   6.60  5.95  0.65 (MET)
   max_delay/setup group mem_fb_clk: u_core/u_mem_rd_fifo/capture_q[13]/D  9.36  6.40  2.96 (MET)
   max_delay/setup group frame_clk: u_core/u_frame_tx/u_reader/out_data[7]/D 19.19 16.43 2.76 (MET)
   Design area 2223215 um^2 59% utilization.
   logic_cells 11330

.. list-table::
   :header-rows: 1

   * - Figure
     - chip-place-01 (engine at 128)
     - chip-place-02 (engine at 192)
   * - Setup WNS, slow
     - +0.09 ns
     - +0.65 ns
   * - core_clk WNS, slow
     - +1.69 ns
     - +1.69 ns
   * - Utilization
     - 56%
     - 59%
   * - Logic cells, both levels
     - about 25,100
     - 29,109

The hold misses (-0.73 ns at fast) are before any hold repair and before the clock tree, which sets the real skews;
they are the first work of the next pass. The memory address outputs, now with one pad flop per pin beside its pad,
are the tightest setup paths. Not checked in this run: clock tree, routing, extraction, IR drop on a simulated
workload.
