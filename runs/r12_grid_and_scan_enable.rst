r11 and r12: level-1 macro grid and the scan-enable tree
========================================================

Run r10 missed the block's share of the drop limit on VSS at the level-1
register files::

    drop/VSS: 1.3009 % (at most 2), 9.11 mV at u_tree.u_level1.g_ram[5].u_ram.g_32x46.u_macro (125.62, 27.216)

All seven level-1 macros were the block's worst points on both rails (7.5 to
9.1 mV), where the level-2 macros dropped 4.6 mV and the worst cell 5.6 mV.
A level-1 macro is 6.08 um wide, so the macro mesh's M5 straps at 2.88 um
give it one strap of each net, and the whole macro's 11 mA runs along that
strap. Which of the two columns got the better share of the M9 straps above
followed the columns' offset from the M9 pitch, so the VSS drop was worst in
the east column and the VDD drop in the west one. We judged two changes
with the flow's drop estimate on the placed design, which takes four
seconds:

.. list-table::
   :header-rows: 1

   * - Level-1 macro mesh (flow estimate, placed)
     - VDD at a register file
     - VSS at a register file
   * - r10: M5 every 2.88 um, five V6 columns to M9
     - 7.4 mV
     - 12.6 mV
   * - nine V6 columns to M9
     - 6.4 mV
     - 11.2 mV
   * - M5 every 1.44 um
     - 4.6 mV
     - 9.5 mV

The cut count to M9 helps little, so the strap along the macro is the
bottleneck. In r11 the level-1 register files have a macro grid of their
own with M5 straps at 1.44 um, and the other macros keep 2.88 um, since
their M5 tracks carry signals over the macros. The sign-off's drop check on
r11 (``--only power,ir,slack``) gave 5.92 mV on VDD and 6.46 mV on VSS
(0.92%), the worst point now a clock buffer.

In r11 the clock tree's repair, which removes buffers for area on paths that
meet, took leaf buffers out of the scan-enable tree, so that a trunk buffer
drove 39 enables directly and the tree reached 13 levels. The floorplan
check failed::

    FAIL scan enable tree: 0 SE on the port, 1019 not reached, largest fanout 41

The scan-enable tree's buffers are now kept from repair (r12); hold buffers
may still go on its nets. In r12 the tree has 230 buffers, at most 24
enables a buffer and 6 levels, and the floorplan check passes.

.. image:: r12_routed.png
   :width: 480

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r12
   * - Setup at SS, flow / sign-off
     - +18.4 / +23.4 ps
     - +17.2 / +23.8 ps
   * - Hold at FF, flow / sign-off
     - +12.4 / +12.3 ps
     - +12.6 / +12.1 ps
   * - Drop VDD / VSS (sign-off)
     - 8.14 / 9.11 mV (1.30%)
     - 5.92 / 6.45 mV (0.92%)
   * - Utilization, routed
     - 62.0%
     - 62.1%
   * - SLVT share of the netlist
     - 19.4%
     - 24.5%
   * - Global-route overflow
     - 5 tracks
     - 6 tracks
   * - Router markers
     - 70, all against the notch
     - 70, all against the notch

A whole sign-off run on r12 (``--out build/signoff/r12_whole``) passed every
check but two::

    FAIL  goals        5 of 6 items passed
            fail pending/die_area_um2: nothing fails under the pending row batik_pifo:goals:die_area_um2: remove the row
    FAIL  record       16 of 18 items passed
            fail core_area_um2: 30408, recorded as 31104 (within 622)
            fail die_area_um2: 31182, recorded as 31886 (within 638)
    figures: ... power_mw=374.93 period_ns=0.909 setup_slack_ns=0.023804 hold_slack_ns=0.012071 ...

Both follow from the new outline: the die-area row left ``signoff/pending``,
and the record was written again from a whole run on r12 with ``--record``.

Critical loops at SS on the sign-off's extraction (``make loop-slack`` on
``build/signoff/r12_whole``)::

    loop                                      slack_ps  endpoint <- startpoint
    root node update                              23.8  u_tree.u_root.root_count[9]$_SDFFE_PP0P_/D <- u_tree.u_root.root_count[21]$_SDFFE_PP0P_/QN
    level node update and forward                 29.1  u_tree.u_level3.result_entry[168]$_DFF_P_/D <- u_tree.u_level3.g_bank[2].g_ram[2].u_ram.g_128x64.u_macro/rdata_out[36]
    extract refill chain into the result          60.5  u_dequeue.result_rank[11]$_SDFF_PP0_/D <- u_tree.u_level2.refilled_slot[15]$_DFF_P_/QN

No setup or hold violation is left, so no ECO stage was needed on this
layout.

The open router
---------------

The third attempt at the notch pins (record r10) routed r12's clock-tree
database (its DEF) again with the open router, OpenROAD's global and
detailed routers on four threads, outside the flow and with no repair
after routing. Detailed routing took 43 minutes and converged::

    [INFO DRT-0199]   Number of violations = 29092.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Its own count leaves no marker at the 35 pins on the notch's inner edges,
where the layout tool's router leaves two at each. The sign-off's routing
check on that route (``--only routing``) found no marker either, but one
open at a macro pin far from the notch::

    fail opens: 1 of 33121 signal nets open: net2064 (u_rank.u_table.g_bank[8].u_ram.g_128x64.u_macro/wdata_in[30] on M4 at 60.296 87.372 um does not reach rebuffer2064/Y)

So the notch pins route clean under both routers, and the 70 markers are
the layout tool's own count. The layout tool's route, which also passes
the sign-off's checks and carries the post-route repair, stays the block's
layout. Earlier tries to reroute only the 35 nets on r10's routed
database with the open router stopped without routing (DRT-1231, pins
without an access point, when every net kept its guides; no guides at all
after an incremental start).
