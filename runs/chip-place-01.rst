chip-place-01: the top placed on its designed floorplan
=======================================================

The top was synthesized with the engine as a hard macro and the pad cells kept, floorplanned and placed at the slow
and fast corners (make chip-place). The engine's views came from a routed engine at W = 128; the engine at W = 192 is
larger, so this floorplan is redone with the new views in the next run.

Floorplan: a 2,660 um die with a 1,935 um core, 91 pads placed by name (25 north, 25 east, 24 south, 17 west), the
nine SRAMs placed by master and role with their pins facing the core and 60 um channels kept free by soft blockages,
the engine just east of the centre, and the memory pad flops moved beside their pads after global placement. The grid
is a TopMetal1 and TopMetal2 ring fed at the eight core supply pads, with Metal5 straps over every SRAM's supply pins.
The TM2.bR spacing was measured on all 106 TopMetal2 shapes and met. The picture is runs/floorplan.png.

.. code-block:: text

   Design area 2079756 um^2 56% utilization.
   core_clk worst +1.69 ns (directory SRAM read), memory outputs +0.09 ns
   tns max 0.00
   ring_out: 33.919 slack (MET)

Hold was -0.73 ns before any hold repair, which comes with the clock tree. The first synthesis merged mem_ctrl's
sixteen data-pad enable flops into one, which drove all sixteen pads from one place; the RTL now keeps one flop per
pad. The floorplan check (scripts/check_floorplan_chip.tcl) passed, and rejected a 40 um channel target and a database
with one SRAM turned away from the centre. An estimate of static IR drop at an assumed 120 mW gave 0.56% on VDD and
0.95% on VSS; the power figure is an assumption, not a simulated workload, so this is an estimate.
