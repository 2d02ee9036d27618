r03: outline recalibrated for 62% routed, M8 and M9 grid
========================================================

r02 placed the block at 41.9% of a core sized for 78,000 cells. We sized a
new core from that placement and rebuilt the macro arrangement and the power
grid for it.

.. image:: r03_recalibrated_floorplan.png
   :width: 480

Outline: die 218.7 x 145.8 um (540 rows), notch 87.48 x 65.61 um, core
25,364 um2. Expected routed area, from the placed design:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Placed cells (taps, scan flops, logic)
     - 4,280
   * - Hold buffers, 1,378 SRAM input nets x 2.5 x BUFx2
     - 251
   * - Clock tree, 4,108 sinks / 20 x BUFx8
     - 36
   * - Repair after the tree and routing, 5% of logic
     - 205
   * - Macros
     - 10,874
   * - Total
     - 15,646 (61.7% of the core)

Macro arrangement:

- A macro column blocks M2 and M4, so only M6 crosses it. Logic that
  exchanges many signals must stand on one side of a column.
- Level 3 is grouped by word slice (macro i of every bank), so each pair's
  write data and first read-mux stage stay local. This alone took the trial
  global-route overflow from 2,835 to 813 tracks.
- Rows beside the table and level-3 columns are narrower than 14 um. Every
  row gets a tap at each end, and the floorplan check measures tap reach
  (30 um) and room for five hold buffers per input in front of each pin edge.
- ``PLACE_DENSITY`` 0.70: at 0.62 the root's own paths missed by 20 ps.

Power grid: the grid builder drops every stacked via that passes through an
M8 shape, so M8 straps over the rails cut the rails off. M8 now runs as
0.12 um straps between the rails, with M9 straps of 1.2 um at 4.32 um.
Static drop estimate on the placed design, 2.0 mW per macro, default
activity (134 mW), fed along the M9 straps:

.. list-table::
   :header-rows: 1

   * - Net
     - Worst drop
     - At a macro
     - Without M8
   * - VDD
     - 12.6 mV
     - 8.3 mV
     - 18.0 mV
   * - VSS
     - 7.6 mV
     - 7.2 mV
     -

Results against r02:

.. list-table::
   :header-rows: 1

   * - Run
     - Utilization
     - WNS at SS
     - TNS
     - Trial route overflow
   * - r02
     - 41.9%
     - -35.4 ps
     - -988 ps
     - 1,656
   * - r03
     - 59.7% placed, 61.7% expected routed
     - -28.3 ps
     - -143 ps
     - 194

The two failing paths come from the RTL: the flow-table read data of bank
15, about 100 um from the read mux, into the multiplier's first stage
(-28.3 ps), and ``deq_req_valid`` into the dequeue port's ready through the
13-bit claim counter (-18.1 ps). Both are being moved in the RTL. The
dequeue pins stay 68 to 95 um from the inner corner (the specification asks
40). The drop figures are estimates without a clock tree or the workload's
activity.
