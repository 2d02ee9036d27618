r08: a supply mesh over the register files
==========================================

.. image:: r08_routed.png
   :width: 480

The whole sign-off run of r07 failed its IR check at the register files'
power. Sign-off charges every register file the clock pin energy of its
Liberty at 1.1 GHz (6.07 mW) plus the specification's 2.0 mW, 8.07 mW each
and 355 mW for the 44, where the grid had been sized for 2.0 mW. This run
gives each register file a mesh of its own. The netlist is synthesized
afresh, since the scan ports are now timed in functional mode.

Cause
-----

The analysis joins all supply pins of a macro in one node, so a register
file drops by its current times the parallel resistance of the stacks that
reach its M4 bars. The two small register files have a bar of each net
every 1.536 um only (12 on level 1, 19 on level 2), against 45 on the
128x64 ones. Each stack from a bar to an M9 strap was four cuts wide on
V4 and V6 to V8 but had a single cut on V5, because its M6 landing can be
no wider than the 0.096 um bar and the next legal M6 width is 0.16 um. The
grid builder also removed the stack wherever the M9 strap straddled the
macro edge (491 warnings on this netlist, 597 on r06). A level-1 column of
6.08 um then kept one or two stacks a bar for each net, about 30 ohm each,
and dropped 31 mV at the inner corner (x = 127.1), where the second VDD
strap straddles the macro's east edge.

Fix
---

The macro grid no longer stacks from the bars straight to M9. Each
register file carries:

- M5 straps, 0.312 um wide, a VDD and a VSS one every 2.88 um, starting
  1.0 um from the macro's west edge. Every bar reaches every strap of its
  net with four or five V4 cuts.
- M6 straps, 0.544 um wide (the widest legal M6), a VDD and a VSS one every
  2.88 um. Each M5 and M6 crossing has 40 V5 cuts.
- A connect from M6 to M9 at a 0.114 um cut pitch and five columns: 25
  cuts on each of V6, V7 and V8 at every crossing with an M9 strap. The M6
  straps run on to the far edge of an M9 strap that crosses the macro
  edge, so no via is lost there.

We reached this in three steps, judged by the flow's drop analysis first:

.. list-table::
   :header-rows: 1

   * - Try
     - Flow estimate VDD / VSS (mV)
     - Outcome
   * - 0.288 um M6 every 4.32 um
     - 11.1 / 15.5
     - V5 and V6 to V8 arrays the largest share
   * - 0.288 um M6 every 2.88 um
     - 8.2 / 12.2
     - sign-off IR 8.6 / 8.5 mV, but DRC failed: V6.S.1-2-3 (1,036) and
       M7.W.2 (188)
   * - 0.544 um M6 every 2.88 um, square V6 cuts, five columns
     - 7.6 / 12.0
     - every check below passes

The DRC failures came from the kit's wide V6 rule, whose 0.288 um bar cuts
stand 0.034 um apart where the deck wants 0.045 um, and from the M7
landings, which took the strap's full 1.16 um against M7's largest width
across of 0.64 um. The connect now leaves that via rule out and takes five
columns. In the flow's estimate the smaller square-cut arrays cost 3.3 mV
on VSS at 0.288 um, which the widest M6 won back.

The straps take M5 and M6 only over the macros. Against the r06 grid,
global routing lost 7% of its M5 capacity (592,555 to 550,900) and 14% of
its M6 capacity (612,453 to 527,476), and M6 ended at 23% use.

The flow's drop analysis (``make power-grid``) now charges each register
file as sign-off does: its power from the timer at the SDC's period (the
Liberty's clock pin energy and leakage) plus 2.0 mW. The report gives the
sum, 354.9 mW for the 44. The floorplan check now allows supply straps on
M5 and M6 over a macro and its halo only, and is seen to fail on a copy of
the placed DEF with one M6 strap moved into the open core.

Results
-------

Both columns are from the same netlist and constraints. Drop figures are
the worst over each group of instances, at 374.8 mW in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - r06 grid
     - r08
   * - Sign-off drop VDD
     - 31.2 mV (4.45%)
     - 8.2 mV (1.17%)
   * - Sign-off drop VSS
     - 24.6 mV (3.51%)
     - 8.5 mV (1.21%)
   * - Level 1, VDD / VSS (mV)
     - 31.2 / 24.6
     - 8.2 / 8.5
   * - Level 2, VDD / VSS (mV)
     - 15.8 / 9.4
     - 3.5 / 4.2
   * - Level 3 and flow table, VDD / VSS (mV)
     - 6.4 / 6.3
     - 2.2 / 3.0
   * - Standard cells, VDD / VSS (mV)
     - 5.6 / 4.0
     - 5.4 / 4.2
   * - Flow estimate, placed, VDD / VSS (mV)
     - 33.5 / 28.9
     - 7.6 / 12.0
   * - Macro vias removed at macro edges
     - 491
     - 0
   * - Overflow at global route (tracks)
     - 27
     - 1
   * - Router markers
     - 0
     - 0
   * - Setup at SS, func (flow, ps)
     - +20.2
     - +16.4
   * - Hold at FF (flow, ps)
     - +10.9
     - +12.5
   * - Cells, utilization (routed)
     - 30,878, 60.6%
     - 31,542, 60.8%

The flow's estimate on VSS is 3.5 mV above sign-off's, as it was on the
old grid (4.3 mV), so it stays the stricter of the two. At the
specification's 2.0 mW per macro the register files' drop would scale to
about a quarter, 2.1 mV on level 1.

From the power grid report, the hand-off cell report and sign-off on the
routed layout::

    NOTE load: 44 register files, 354.9 mW in all, 8.07 mW each on average
    PASS VDD drop: worst 7.6 mV at u_tree.u_level1.g_ram[4].u_ram.g_32x46.u_macro (127.0780, 10.7040), 7.6 mV at a register file, limit 14.0 mV
    PASS VSS drop: worst 12.0 mV at u_tree.u_level1.g_ram[4].u_ram.g_32x46.u_macro (127.0780, 9.9360), 12.0 mV at a register file, limit 14.0 mV
    PASS: every instance is approved, SLVT share 15.42%

    PASS  lvs          7 of 7 items passed, 64 s
    PASS  slack        42 of 42 items passed, 177 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  power        4 of 4 items passed, 212 s
    PASS  ir           2 of 2 items passed, 358 s
    PASS  drc          3 of 3 items passed, 543 s
    PASS  placement    4 of 4 items passed, 7 s
    PASS  grid         7 of 7 items passed, 16 s
    PASS  macros       15 of 15 items passed, 25 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
            note: 80727 markers lie in 22 rules that stock blocks break too, and are not judged
    figures: wire_length_um=3.3929e+05 power_mw=374.82 period_ns=0.909 setup_slack_ns=0.024733 hold_slack_ns=0.012385

Flow fix
--------

The floorplan stage removes every stage's results but ``final.def``, a
hard link that outlived ``6_final.def``. A rerun whose route came out the
same then skipped the final stage and left no final database or netlist.
The final stage now also looks for ``6_final.odb``. Run again that way
after the last edit to the grid script's comments, the final DEF and
netlist came out byte for byte as signed off above.

Open
----

- The DRC deck ran on a fifth of the die's windows. Two rules that stock
  blocks also break, M8.S.7 and M8.W.3, now have markers there, at the M8
  landings of the new stacks, and are not judged. The via enclosure rules
  (V4.M5.AUX.2 to V6.M7.AUX.2) have more markers than on r07 for the same
  reason.
- The flow's estimate uses the tool's default activity for the cells, so
  only sign-off has the workload's.
- Sign-off's clock, corner, electrical, parasitics and functional checks
  were not run on this layout.
