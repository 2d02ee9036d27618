r24: release 1.3's RTL laid out afresh, a trial for release 1.4
================================================================

Release 1.4 mends four faults of release 1.3 in the core access, the
overrun monitor, the register block and the rank unit's finish stage and
write port. As an ECO on release 1.3's routed database each mend would be a
cone copied back to registers, which repeats the compares that the
forwarding logic already makes, and release 1.3 left 1.15 um2 below the
routed ceiling of 62.5% (run r22). To see what a fresh layout gives, the
synthesized netlist of release 1.3 (``build/eco13/synth``) was laid out by
the flow of release 1.1 in a folder of its own
(``make final FLOW_BUILD=build/trial13 PNR_NETLIST=build/eco13/synth/batik_pifo.v``),
with eight threads. It took 4 min 44 s from floorplan to the final stage.

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own reports)
     - Release 1.1 (r16)
     - Release 1.3's RTL afresh (r24)
   * - Setup, worst, SS (flow extraction)
     - +5.1 ps
     - +7.0 ps
   * - Hold, worst, FF
     - +12.6 ps
     - +12.7 ps
   * - Routed utilization
     - 62.3%
     - 62.0% (4,494 um2 of cells and taps)
   * - Placed cells
     - 31,890
     - 30,895
   * - Hold buffers after global routing
     - not kept
     - 425
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins

The same netlist that the ECO of release 1.3 carried at 62.495% lands at
62.0% as a fresh layout, about 130 um2 of cells less, since the ECOs of
releases 1.2 and 1.3 added their cones, scan buffers and hold buffers on
top of release 1.1's repair. A fresh layout therefore leaves room for the
mends and the spares, and release 1.4 is laid out afresh (item W9 in
*Batik-PIFO design review*). This trial was not signed off, and its folder
is not part of the build.
