=================================
Batik-PIFO integration notes
=================================

These notes are for placing ``batik_pifo`` in the switch chip, one copy per
400GbE port. The block is hardened as one flat level on ASAP7 and delivered
as layout views. Ports, registers and their timing are specified in
*Batik-PIFO interface*, and the design itself in *Batik-PIFO specification*.

Views
=====

``make handoff`` rebuilds every view from a clean checkout into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``batik_pifo.gds``
     - the register-file macros are empty cells, to be merged with the
       chip's own macro layouts
   * - Abstract
     - ``batik_pifo.lef``
     - L-shaped: obstructions cover the L only, and an overlap polygon
       leaves the notch free
   * - Timing
     - ``batik_pifo_slow.lib``, ``batik_pifo_fast.lib``
     - one session per corner, from constraints without the ports' driving
       cell
   * - Netlist
     - ``batik_pifo.v``
     - the routed netlist with scan
   * - Parasitics
     - ``batik_pifo_slow.spef``, ``batik_pifo_fast.spef``
     - the kit has one set of extraction rules, so the two files are equal
   * - Constraints
     - ``batik_pifo.sdc``, ``batik_pifo_shift.sdc``
     - functional and scan shift modes
   * - Routed database
     - ``batik_pifo.odb``
     - the router's own format, for ECOs on the block
   * - Cell report
     - ``cells.tsv``
     - every instance's cell and threshold, from ``make handoff-report``

Outline and pins
================

The die is 218.7 x 145.8 um less a north-east notch of 87.48 x 65.61 um,
which is left for the port's dequeue controller and descriptor memory.
Signals use M1 to M7, and the block's pins are on M4 and M5 at its edges.
Nothing of the block uses the notch.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - west
     - enqueue
   * - north, just west of the notch
     - ``deq_req_valid``, ``deq_req_ready``, ``core_clk``, ``core_rst_n``
   * - east, just south of the notch
     - dequeue result
   * - south
     - AHB-Lite, ``fabric_clk``, ``fabric_rst_n``
   * - south, west end
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The dequeue pins, ``core_clk`` and ``core_rst_n`` were planned on the notch's
inner edges. The router marks every pin placed against the notch, so they
stand on the outer edges beside it, 68 to 95 um from the inner corner. The
dequeue controller reaches them around the notch's corners.

Clocks and resets
=================

- ``core_clk`` runs at 909 ps and ``fabric_clk`` at 2.0 ns. The two are
  asynchronous, and every crossing inside the block is synchronized.
- Port budgets count from the mean arrival of the clock at the block's
  registers (*Batik-PIFO interface*, section Ports). The chip's clock tree
  should deliver each clock to the block's pin so that those budgets hold.
  The insertion delay inside the block is given by the final run's report
  (``build/flow/reports/6_final.figures``) and recorded in ``runs/``.
- Each reset is asserted asynchronously and released inside the block
  through a two-stage synchronizer. The raw ``core_rst_n`` also forces
  ``enq_ready`` and ``deq_req_ready`` low at once, so these outputs have a
  path from the reset pin, bounded at 900 ps. ``fabric_rst_n`` forces
  ``ahb_hreadyout`` high.
- Either reset may be applied alone. A fabric reset leaves the core
  scheduling; a core reset empties the tree and sweeps the flow table for
  128 cycles (*Batik-PIFO specification*, section Resets).

Scan
====

There are 17 chains, ``scan_in[i]`` to ``scan_out[i]``: chains 0 to 15 on
``core_clk`` hold 248 or 249 flops each and chain 16 on ``fabric_clk`` holds
87. The scan flops have only an inverting output, so a chain may invert.
``make scan-sim`` traces each chain in the routed netlist and prints its
length and parity. Shift runs with ``scan_en`` and ``test_mode`` at 1 and
both clocks at 10 ns. Five flops stay off the chains: the four flops of the
two reset synchronizers and the register block's record of an access taken
during the reset hold, all with asynchronous resets.

Power
=====

The supplies are ``VDD`` and ``VSS``, with pins on the M9 straps. M8 and M9
carry power only, and M5 and M6 also carry supply straps over the macros.
The specification budgets each register-file macro at 2.0 mW; the sign-off
charges that on top of the macros' Liberty clock energy, about 8 mW a macro
and 375 mW for the block in the sustained workload. The specification's
static drop limit is 2% of 0.7 V (14 mV) per rail, and the block's own grid
drops 8.2 mV on VDD and 8.5 mV on VSS when fed at every M9 strap (run r08).
The chip's grid adds its drop on top, so the 2% is shared out: the block
takes 1.3% (9.1 mV), which its own sign-off holds it to, and the chip's grid
must keep its drop to the block's M9 pins within 0.7% (4.9 mV).

Known limits
============

- The design is not signed off. The open items are listed in the README
  and in ``signoff/pending``.
- Timing through the register files rests on their typical-only Liberty,
  derated by 10%, and is an estimate.
