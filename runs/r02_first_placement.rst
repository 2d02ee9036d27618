r02: first placement on the designed floorplan
==============================================

The r01 netlist went through floorplan, scan flop swap, global placement,
scan stitching and detailed placement on the L-shaped die sized by the plan
(260.0 x 173.3 um with a 104.0 x 78.0 um notch, core 36,023 um2).

.. image:: r02_first_placement.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization over the L-shaped core
     - 41.9% (15,110 of 36,023 um2)
   * - WNS / TNS at SS, placement parasitics, ideal clocks
     - -35.4 ps / -988 ps
   * - Trial global route
     - 1,656 tracks of overflow, mostly M6
   * - Scan
     - 16 core chains of 228 to 229 flops, one fabric chain of 87

From the placement report::

    detailed place report_wns
    wns max -35.42
    core_clk period_min = 944.42 fmax = 1058.85

The two worst paths are in the flow table: a bank's read data runs through
the scrub's liveness compare into a write enable that fans out to all 16
banks (-35 ps), and the write masks of bank 15 (-22 ps).

Decisions that followed:

- The core was sized for 78,000 cells. At 24,500 cells the logic gathers in
  the middle of the west arm and the level-3 channels stand nearly empty.
  The outline is recalibrated from this placement, as the plan intends,
  for 62% on the routed design.
- A trial detailed route with the dequeue pins on the notch's inner edges
  gave 70 markers for 35 pins against the notch (the tool's message is kept
  with the tool notes). Those pins now stand on the outer edges beside the
  notch, 78 to 104 um from the inner corner, so the 40 um target is missed.
- M8 straps along the rows cut the stacked vias from M9 to the rails beside
  them, so this grid has M9 straps only. The specified M8 and M9 grid is
  tried again with the recalibrated outline.
- The flow-table write enable and masks are to come from registers.

Not run: clock tree, routing and the IR analysis after routing.
