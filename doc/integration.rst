============================
Batik-PIFO integration notes
============================

``batik_pifo`` is placed once for each 400GbE port of the switch chip. It is
hardened as one flat, L-shaped block on ASAP7 with 44 register-file macros
inside, and it is delivered as layout views. The port's dequeue controller
and descriptor memory sit in the block's notch. Ports, registers and their
timing are specified in *Batik-PIFO interface*, and the design in
*Batik-PIFO specification*. These notes give what the chip needs around the
block.


Views
=====

The views of release 1.6 come from its own layout: its RTL synthesized and
laid out afresh by the flow of release 1.1, with the spare cells then placed
on the routed database. ``make rel16-handoff`` runs that flow, the spare
step and the final stage, and writes the views into
``build/rel16/handoff/``. ``make rel15-handoff``, ``make rel14-handoff``,
``make eco13-handoff``, ``make eco-handoff`` and ``make handoff`` still
write release 1.5's, 1.4's, 1.3's, 1.2's and 1.1's. Release 1.6 keeps the
outline, the pins and the abstract of release 1.5, which the sign-off holds
against release 1.5's layout, and its timing views are new (run r30).

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - View
     - File
     - Notes
   * - Layout
     - ``batik_pifo.gds``
     - Standard cells merged from the kit's GDS. The kit has no layout of the
       register files, so ``fakeregfile_32x46``, ``fakeregfile_64x64`` and
       ``fakeregfile_128x64`` are empty cells (44 instances), to be merged
       with the macros' own layouts.
   * - Routed layout
     - ``batik_pifo.def``, ``batik_pifo.odb``
     - the DEF, and the router's database for ECOs on the block
   * - Abstract
     - ``batik_pifo.lef``
     - see Outline, pins and layers
   * - Netlist
     - ``batik_pifo.v``
     - the routed netlist with scan and the clock tree. Taps, fill and
       decaps are in the DEF only.
   * - Parasitics
     - ``batik_pifo.spef``
     - The kit has one set of extraction rules, so this one extraction serves
       every timing corner.
   * - Timing
     - ``batik_pifo_slow.lib``, ``batik_pifo_typical.lib``,
       ``batik_pifo_fast.lib``
     - SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, functional mode.
       Each is written in a session of its own, from the functional
       constraints without their driving cell.
   * - Constraints
     - ``batik_pifo_func.sdc``, ``batik_pifo_shift.sdc``
     - the block's own constraints of each mode in plain SDC, with the
       reference register of the port budgets written out
   * - Pin tables
     - ``batik_pifo_pins.rst``
     - outline, signal pins and supply straps, written from the DEF
   * - Cell report
     - ``cells.txt``, ``cells.tsv``
     - every placed instance with its cell, threshold and approval

The cell report reads the routed netlist and the DEF, since taps, fill and
decaps are placed but not in the netlist. On the layout of release 1.6
(r30) it covers 80,296 standard cells (31,865 in the netlist, 48,431 placed
only) and the 44 macros. None is off the approved list, and SLVT is 18.7% of
the netlist's cells and 12.4% of all placed standard cells.

The abstract, the three timing views and the pin tables are also committed
in ``views/``. Each begins with a comment line that names the step that
wrote it, and ``make rel16-views`` copies them from
``build/rel16/handoff/``. The sign-off command's rebuilt check holds every
committed copy to the one just built (the abstract and the tables exactly,
Liberty within 1% or 0.5 ps), so a whole run of release 1.6's configuration
fails when they part. The copies now in ``views/`` come from the layout of
release 1.6 (r30), on the 534 rows, pins and register-file clock gates of
release 1.1.

Each timing view is written in a session of its own with one corner's
libraries loaded, from constraints without ``set_driving_cell``. A view
written with several corners loaded takes the slow corner's clock-to-output
at the fast corner, which hides hold misses at the chip's top.
``make view-corners`` fails on such a view: every clock-to-output arc must be
faster at FF than at TT, and at TT than at SS. On the committed views of
release 1.6 it passes for the 84 output pins with clock arcs, whose least
clock-to-output at FF is 0.51 to 0.56 of that at SS (run r30).


Outline, pins and layers
========================

The die is a 1.5:1 rectangle less a notch of 0.4 W x 0.45 H at its
north-east corner. We name its six edges as below. The notch's south and west
edges meet at the inner corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Runs along
     - Pins in the release layout
   * - west
     - x = 0
     - enqueue
   * - south
     - y = 0
     - scan and test at the west end, then AHB-Lite, ``fabric_clk`` and
       ``fabric_rst_n``
   * - east
     - x = W, below the notch
     - none
   * - notch south
     - the notch's floor, from the inner corner east to x = W
     - ``core_clk``, ``core_rst_n`` and the dequeue result, from the inner
       corner eastwards
   * - notch west
     - the notch's west side, from the inner corner north to y = H
     - ``deq_req_valid`` and ``deq_req_ready``
   * - north
     - y = H, west of the notch
     - none

The coordinates of the edges, the pins and the supply straps are in the pin
tables below (``views/batik_pifo_pins.rst``), which ``make handoff`` writes
from the DEF.

.. include:: ../views/batik_pifo_pins.rst

.. list-table:: Layers
   :header-rows: 1

   * - Layer
     - Inside the block
     - In the abstract
   * - M1 to M3
     - cell rails on M1 and M2, signals
     - obstructed over the L
   * - M4, M5
     - signals, the signal pins (M4 on the west, east and notch west
       edges, M5 on the others), and M5 supply straps over the macros
     - obstructed over the L, pins at the edges
   * - M6, M7
     - signals, and M6 supply straps over the macros
     - obstructed over the L
   * - M8
     - supply straps of 0.12 um between each pair of rails, stopping at the
       macros, and the via landings and fill of the M9 straps
     - the straps as supply pin shapes, the landings and fill obstructed
       where they lie
   * - M9
     - supply straps of 1.16 um across the rows
     - the supply pins
   * - any
     - nothing in the notch
     - nothing in the notch

Signals never use M8 or M9, and the chip may not route over the L on M1 to
M7. The kit's technology LEF has no overlap layer, so the abstract carries
the L only in its obstructions, and its size is the bounding box (see Open at
hand-off).


The dequeue controller's side
=============================

The controller in the notch is the far end of the dequeue request and the
dequeue result. Its budgets count from the same mean ``core_clk`` arrival as
the block's (see Clocks and resets), so its own registers must be clocked at
about that arrival.

.. list-table::
   :header-rows: 1
   :widths: 26 14 30 30

   * - Signal
     - Controller
     - Controller's budget
     - Rule
   * - ``deq_req_valid``
     - drives
     - clock to pin within 364 ps, and no hold needed at the pin
     - A request is taken at every edge at which ``deq_req_ready`` is high
       too, in consecutive cycles if need be.
   * - ``deq_req_ready``
     - samples
     - pin to its register, setup included, within 364 ps
     - registered, low while ``core_rst_n`` is low
   * - ``deq_rsp_valid``, ``deq_rsp_flow[11:0]``, ``deq_rsp_rank[17:0]``
     - samples
     - pin to its register, setup included, within 364 ps
     - There is no ready, so the controller takes every result, one per
       accepted request and in request order.
   * - ``core_clk``
     - shares
     - its tree balanced to the block's mean arrival
     -
   * - ``core_rst_n``
     - shares
     - pin to the block's synchronizers within 0.9 ns
     - asserted asynchronously, at least two ``core_clk`` edges long

Results come no earlier than 2 and no later than 4 cycles after their
request (*Batik-PIFO interface*, section Dequeue).


Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Ports timed against it
   * - ``core_clk``
     - 909 ps, 10 ns in shift
     - 27 / 8 ps, 50 / 8 ps in shift
     - ``enq_*``, ``deq_*``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - ``fabric_clk``
     - 2.0 ns, 10 ns in shift
     - 50 / 8 ps
     - ``ahb_*``, ``scan_in[16]``, ``scan_out[16]``

The two clocks are asynchronous. Every crossing inside the block goes
through a synchronizer or a held payload register and is bounded at 0.9 ns,
so the chip needs no timing between them for the block's sake.

.. list-table:: Port budgets (delay outside the block, minimum 0)
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - ``enq_valid``, ``enq_flow``, ``enq_len`` / ``enq_ready``
     - ``core_clk``
     - 455 ps
     - 455 ps
   * - ``deq_req_valid`` / ``deq_req_ready``, ``deq_rsp_*``
     - ``core_clk``
     - 364 ps
     - 364 ps
   * - ``ahb_*``
     - ``fabric_clk``
     - 900 ps
     - 900 ps
   * - ``scan_in``, ``scan_out``
     - the chain's clock
     - 3 ns in shift, 100 ps in functional mode
     - 3 ns in shift, 100 ps in functional mode
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - 0.9 ns maximum delay, no hold check
     -

Inputs are driven by a BUFx2 cell and outputs load 4 fF. A budget counts
from the mean arrival of its clock at the block's registers, not from the
clock pin. The hand-off constraints therefore name, as the reference pin of
every port delay, the register whose clock arrives nearest that mean at the
slow and fast corners together. On the r16 layout these are
``u_tree.u_level1.result_slot[219]$_DFF_P_/CLK`` for ``core_clk`` and
``u_regs.hrdata_q[26]$_DFFE_PP_/CLK`` for ``fabric_clk``, in both modes.

Both resets are asserted asynchronously, for any width, and released inside
the block through a two-stage synchronizer. Each domain may be reset alone
(*Batik-PIFO specification* and *Batik-PIFO interface*, sections Resets).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Reset
     - Clocks
     - What it does
   * - ``core_rst_n`` alone
     - ``core_clk`` for at least two edges while it is low and on through
       its release and the table sweep. ``fabric_clk`` runs on.
     - ``enq_ready``, ``deq_req_ready`` and ``deq_rsp_valid`` go low at
       once. The tree and the rank unit are emptied, SHIFT is 8 and every
       weight 256. After release the flow table is swept for 128 cycles, so
       ``enq_ready`` rises between the 130th and 134th ``core_clk`` edge.
       ``STATUS.CORE_RESET`` reads 1 within 5 ``fabric_clk`` edges of the
       fall and 0 within 12 of the rise. The fabric domain keeps serving.
   * - ``fabric_rst_n`` alone
     - ``fabric_clk`` for at least two edges while it is low and on through
       its release. ``core_clk`` runs on.
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` low while it is low, and
       a transfer in progress gets no response. FLOW_SELECT returns to 0. The
       core keeps scheduling, and the enqueue and dequeue ports see nothing.
       The first core access after release waits at least two wait states.

The raw ``core_rst_n`` reaches ``enq_ready``, ``deq_req_ready`` and
``deq_rsp_valid``, and the raw ``fabric_rst_n`` reaches ``ahb_hreadyout`` and
``ahb_hresp``. The timing views carry these as arcs from the reset pins.


Scan
====

The block is fully scanned, and the chains are stitched by location after
placement. The scan flops have only an inverting output, so a chain may
invert. ``make scan-sim`` traces every chain in the routed netlist and
shifts a pattern through all of them.

Release 1.2 adds the SCRUB_STATUS register (*Batik-PIFO interface*, section
Registers) and 29 flops. The 27 on ``core_clk`` are spread over the 16 core
chains, the shorter chains taking one more, and each joins its chain at the
link nearest to it. The 2 on ``fabric_clk`` join the fabric chain. Release
1.3 adds no register to the chains. Release 1.4 adds five registers on
``core_clk`` and is stitched afresh by location, release 1.5 adds 100
more (the carried Flasts and the records' flags), and release 1.6 removes
three (the write's half flags), with the lengths below. Its 9 spare flops
stand off the chains with SI and SE tied low (section Spare cells), and
``make rel16-checks`` traces them as such.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Ports
     - Flops, release 1.6 (r30)
     - Flops, release 1.5 (r28)
     - Flops, release 1.4 (r26)
     - Flops, releases 1.2 and 1.3 (r20, r22)
     - Flops, release 1.1 (r16)
   * - 0 to 15
     - ``core_clk``
     - ``scan_in[15:0]`` to ``scan_out[15:0]``
     - 256 in two chains, 257 in the other 14
     - 257 in 15 chains, 258 in the other
     - 250 in three chains, 251 in the other 13
     - 250 in eight chains, 251 in the other eight
     - 248 in three chains, 249 in the other 13
   * - 16
     - ``fabric_clk``
     - ``scan_in[16]`` to ``scan_out[16]``
     - 89
     - 89
     - 89
     - 89
     - 87

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - functional
     - 0
     - 0
     - ``core_clk`` 909 ps, ``fabric_clk`` 2.0 ns
   * - shift
     - 1
     - 1
     - both 10 ns (100 MHz)

In shift, ``test_mode`` holds the synchronized resets inactive, so the chains
shift through a reset, and ``scan_en`` opens every clock gate. Five flops
with an asynchronous reset stay off the chains: the four flops of the two
reset synchronizers and the register block's record of an access taken during
the reset hold.


Spare cells
===========

Release 1.6 holds 18 clusters of spare cells for metal-only changes
(*Batik-PIFO specification*, section Spare cells). Every placed logic cell
lies within 37.0 um of a cluster's tie cell (run r30). Every input of a spare
is tied to its cluster's TIELOx1, every output is open, and the spare flops
are clocked from the nearest leaf of their unit's clock tree and stand off
the scan chains.

.. list-table::
   :header-rows: 1

   * - Cell (LVT)
     - Count
   * - NAND2x1, NOR2x1, INVx1
     - 36 each
   * - AOI22x1, OAI22x1, BUFx2, TIELOx1
     - 18 each
   * - SDFHx1, XOR2x1
     - 9 each
   * - TIEHIx1 (opposite revision ties)
     - 4

.. list-table:: Clusters, by the place of their tie cell (um, run r30)
   :header-rows: 1

   * - Unit
     - Clusters
     - Places
   * - enqueue port
     - 12
     - (6.7, 61.2)
   * - operation arbiter and root
     - 13
     - (106.4, 60.9)
   * - level 1
     - 0, 4
     - (87.7, 38.5), (87.7, 12.0)
   * - level 2
     - 1, 10, 11
     - (39.4, 44.7), (21.8, 31.7), (49.4, 3.6)
   * - level 3
     - 2, 5
     - (145.7, 54.7), (196.6, 37.7)
   * - refill select
     - 14
     - (93.1, 34.4)
   * - dequeue port
     - 15
     - (97.1, 50.9)
   * - rank unit
     - 3, 6, 8, 9
     - (37.0, 73.8), (91.5, 101.4), (37.9, 117.9), (112.5, 114.9)
   * - core access
     - 16
     - (35.6, 60.3)
   * - register block
     - 7
     - (27.0, 31.5)
   * - crossings
     - 17
     - (26.2, 36.3)

The clusters with an even number hold the flop and the XOR2. A spare is named
``spare_<unit>_<n>_<role>``, so a change finds it by query in the routed
database of the hand-off.

REVISION (0x020) reads 0x0000_0160 in release 1.6: major release 1, minor
release 6, metal revision 0. Software tells the releases apart by reading it,
since 0x020 answers ERROR up to release 1.2. Major and minor change only
with a release on every layer. The metal revision comes from four tie cells
(``u_regs.u_revision.g_bit[i].g_tie.u_cell``, near (41, 26 to 45) um), each with
a TIEHIx1 of the opposite value beside it (``spare_revision_<i>_tiehi``), so
a metal-only change raises it by moving short wires. No metal-only change
has been made yet.


Power
=====

The supplies are ``VDD`` and ``VSS`` at 0.7 V.

- M1 and M2 rails run along the rows. M8 straps of 0.12 um run between each
  pair of rails, VDD and VSS alternating, and stop at the macros.
- M9 straps of 1.16 um cross the rows, VDD and VSS alternating every
  2.16 um, so each net has a strap every 4.32 um and opposite nets stand
  1.0 um apart. These straps are the block's supply pins. Their x positions
  are in the supply table above.
- Over the macros, M5 and M6 straps tie the register files' M4 bars to M9.
  Over the level-1 register files the M5 straps are twice as dense.
- The chip's grid must land on the block's M9 straps, each on a strap of its
  own net at the same x, or feed them from above. A chip strap cannot stand
  between two of them.

The static drop limit is 2% of 0.7 V, 14 mV on each rail, and the block and
the chip share it because their drops add. The block takes 1.3% (9.1 mV)
from its M9 pins to its cells and macros, and its own sign-off holds it to
that. The chip's grid must keep its drop up to the block's M9 pins within
0.7% (4.9 mV).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power, release 1.6
     - 232.3 mW
     - r30
   * - Drop inside the block, fed at every M9 strap, release 1.6
     - 6.1 mV on the worst rail (0.88%)
     - r30
   * - Power, release 1.5
     - 232.1 mW
     - r28
   * - Power, release 1.3
     - 231.9 mW, of which the spare flops' clock pins draw 0.013 mW
     - r22
   * - Power, release 1.1
     - 231.8 mW
     - r16
   * - Drop inside the block, release 1.1
     - 5.9 mV on VDD, 6.1 mV on VSS (0.87%)
     - r16

The power comes from the sign-off command's power check on the routed
netlist, at its typical corner, with the activity of the testbench's
``+test=workload`` run, in which both streams are always valid and the core
runs at 909 ps. Each register file is charged its Liberty's clock energy for
every edge that reaches its clock pins and the specified 2.0 mW on top. The
level-3 banks and the flow-table macros are clocked through gates and draw
53.5 mW of clock energy on the workload, and the ungated levels 1 and 2
draw 72.6 mW (release 1.0, all ungated: 374.9 mW in all, run r12). A
workload with a lighter enqueue rate gates more and draws less.


Register files
==============

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - Use
   * - ``fakeregfile_32x46``
     - 7
     - tree level 1
   * - ``fakeregfile_64x64``
     - 5
     - tree level 2
   * - ``fakeregfile_128x64``
     - 32
     - tree level 3 (16) and flow table (16)

The layout does not use the kit's abstract of ``fakeregfile_128x64``. The
flow reads a copy made at build time by ``scripts/fix_regfile_lef.py``
(``build/views/fakeregfile_128x64.lef``), and the sign-off configuration
names that copy. The block is routed against the copy, so the macro's owner
should take the difference up.

.. list-table::
   :header-rows: 1

   * - Item
     - Kit's abstract
     - Copy used by the layout
   * - Start of the M4 supply bars
     - 0.048 um from the pin edge
     - 0.096 um, as in the 32 x 46 and 64 x 64 views
   * - Changed
     -
     - the 88 supply rectangles, nothing else
   * - Router markers at the macros' pins
     - 2,216 at the west pins of the 32 macros (run r04)
     - none (run r05 onwards)

The macro's real layout must keep its M4 supply metal 0.096 um or more from
the pin edge, as the copy states. If it matches the kit's abstract instead,
the merged GDS breaks M4 spacing at every pin level with a bar.

The register files have typical Liberty only, which every corner reads. Their
cell delays are derated by 10% (0.90 early, 1.10 late) where the rest of the
block gets 5%, and the block's timing views include the paths through them
on those terms. Timing and power through the macros are therefore
estimates.


Open at hand-off
================

- The router's own count marks each of the 35 pins on the notch's inner
  edges against the notch, where no metal lies (``signoff/pending``). The
  sign-off's routing and DRC checks pass at those pins, and the kit's deck
  run on the notch region marks none of them (run r10). The chip's router
  reaches these pins from the notch, and its own check may show the same
  markers from the block's side.
- The abstract has no outline of the L, because the kit's technology LEF has
  no overlap layer. A chip placer takes the whole bounding box as the
  block's, so the chip's floorplan must open the notch for the dequeue
  controller itself. The obstructions leave the notch free on every layer.
- The timing views leave out exceptions given with ``-to`` or ``-through``.
  They therefore time the arcs from ``fabric_rst_n`` to ``ahb_hreadyout``
  and ``ahb_hresp``, which the block's constraints declare false, and the
  chip's constraints must declare them false too.
- The timing views are functional only. Shift timing at the chip uses the
  netlist, the parasitics and ``batik_pifo_shift.sdc``.
- One set of extraction rules serves every corner, so there is no RC corner
  beyond it.
- The register files are black boxes with typical-only timing. DRC and LVS
  see their abstracts only, and their power is their Liberty's clock energy
  plus the specified 2.0 mW.
- Sign-off's DRC deck ran on 66 of the die's 330 windows (run r12), and
  21 rules that stock blocks also break are not judged.
- The abstract carries no antenna values, and the kit has no antenna rules.
- The hand-off constraints were read by the router's timing engine and the
  abstract by OpenROAD, but no chip-level flow has read the views yet.
