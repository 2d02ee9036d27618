r22: release 1.3, REVISION and spare cells as an ECO on the 1.2 routed database
===============================================================================

Release 1.3 adds the read-only REVISION register at 0x020 and 19 clusters of
spare cells to the routed database of release 1.2 (*Batik-PIFO
specification*, sections Revision register and Spare cells). Release 1.2's
patch and then ``eco/release_1_3.patch`` are applied to a copy of the frozen
sources and synthesized by the same script. The patched register block keeps
the release 1.2 next state of every register that REVISION reaches as a
named net, so ``scripts/eco_cones.py`` copies only the 38 edits at those
inputs and the four metal-revision ties. ``eco/eco.tcl`` then runs on the
1.2 final database with ``eco/spares.tcl`` (``make eco13-route``): it takes
the fill out, makes the edit, places the spare clusters and the opposite
revision ties, locks every start cell while it legalizes, routes the touched
nets incrementally, repairs hold on the edited paths and fills again. The
ECO takes 8 s and its final stage, views and hand-off about 30 s on eight
threads.

.. image:: r22_eco_spares.png
   :width: 480

White rings mark the 19 clusters (at their tie cells) and the four opposite
revision ties, red rings the 55 cells of the revision edit. The edit sits
with the register block at the south edge, west part, and the ties of the
metal revision beside it at about (48.5, 28) um.

What changed
------------

- Added: 55 edit cells (31 AND2x2, 5 OR2x2, 4 AO32x1, 4 INVx1 and 7 other
  logic cells, 4 TIELOx1 of ``pifo_revision``), 210 cells in 19 clusters
  and 4 TIEHIx1, 269 in all by the ECO's change list (the sign-off's frozen
  check counts 265). Removed, moved or resized: none. Hold repair added
  nothing. 317 fill and decap cells were taken out and 205 placed again.
- Rerouted: 147 nets, as the sign-off's frozen check counts them, among
  them the 9 clock leaves that took the 10 spare flops.
- Spare plan: the greedy cover took 13 clusters and the top-up 6 more
  (enqueue, arbiter, refill, dequeue, core access, crossings). Clusters by
  unit: enqueue 1, arbiter 1, level 1 2, level 2 1, level 3 3, refill 1,
  dequeue 1, rank 5, core access 1, register block 2, crossings 1. The worst
  reach is 37.9 um (``hold7249`` to ``spare_level3_2_tielo``) and the widest
  cluster spans 3.4 um from its tie.
- The spare flops hang on the nearest leaf with room. ``clknet_leaf_97``
  took two of them and went from 39 to 41 sinks (43 is the fullest leaf).
- The edit came out at 4.68 um2 rather than the plan's 3.8 um2, so 1.15 um2
  of the headroom is left for hold buffers, not 2 um2 (item V7 in
  *Batik-PIFO design review*).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r20)
     - Release 1.3 (r22)
   * - Setup, worst, SS
     - +14.5 ps
     - +22.6 ps
   * - Hold, worst, FF
     - +12.5 ps
     - +12.5 ps
   * - Root node update loop
     - +29.9 ps
     - +29.9 ps
   * - Level node update and forward loop
     - +25.9 ps
     - +25.9 ps
   * - Extract refill chain
     - +55.4 ps
     - +55.4 ps
   * - Utilization, routed
     - 62.39% (4,599.8 um2 of cells and taps)
     - 62.495% (4,626.1 um2)
   * - Power on the workload
     - 231.89 mW
     - 231.92 mW, of which the spares draw 0.013 mW, nearly all at the
       spare flops' clock pins
   * - Static drop
     - 6.1 mV (0.87%)
     - 6.1 mV (0.87%)
   * - SLVT share of netlist cells
     - 19.9%
     - 19.8%
   * - Core chains, fabric chain
     - 250 to 251, 89
     - 250 to 251, 89 (spare flops off the chains)
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins
   * - Global-route overflow
     - not reported (incremental)
     - not reported (incremental)

The worst path is still the scrub's compare from flow-table bank 12 into
``u_rank.write_flast_enable[25]``, with the same data arrival (1.053 ns).
Its capture flop sits on ``clknet_leaf_97``, whose load grew from 19.0 to
26.8 fF with the two spare flops and their wire, so the capture clock comes
3.8 ps later and the path gains 8.1 ps. Hold paths into that leaf lose
about 3.8 ps, and the worst hold path, at +12.5 ps as in r20, lies
elsewhere.

Checks
------

The whole run of ``signoff/batik_pifo_eco13.toml`` below was made with
``--record``, which wrote release 1.3's rows of ``runs/signoff.csv``. It
holds the same locked limits, the patched design, the ECO's layout and a
``[frozen]`` table on 1.2's final DEF, with the spare flops as the only
excepted names. ``make eco13-checks`` runs our own scripts on the layout,
after the floorplan check has failed on a copy with one spare input left
floating and the chain tracer on a copy with one spare flop's scan enable
taken off its tie.

::

    PASS  frozen       7 of 7 items passed, 97 s
            note: clock_tree: frozen.except allows 10 changes
    PASS  slack        42 of 42 items passed
    PASS  constrained  19 of 19 items passed, 292 s
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 334 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS batik_pifo_eco13: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures (report.json): cells_added=265 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=147
      power_mw=231.92 setup_slack_ns=0.022618 hold_slack_ns=0.012457 ir_drop_pct=0.870

    FAIL spare ties: 1 faults on 411 spare inputs, such as spare_level1_0_nand2_0 A (open)
    FAIL: scan flop spare_level1_0_flop is on no chain
    PASS utilization: 62.5% of the L-shaped core (4626 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare mix: 210 cells in 19 clusters, 10 with a flop and 9 without
    PASS spare ties: all 411 spare inputs on their own cluster's tie net, nothing else on those nets
    PASS spare flop clocks: 10 spare flops on leaves of their unit's tree, fullest 42 sinks against 43 on the fullest leaf without spares
    PASS spare reach: all 32189 logic cells within 40 um of a cluster's tie, worst 37.9 um (hold7249 to spare_level3_2_tielo)
    PASS spare units: clusters by unit: enqueue 1, arbiter 1, level1 2, level2 1, level3 3, refill 1, dequeue 1, rank 5, access 1, regs 2, crossings 1
    PASS revision ties: 4 TIEHI spares with open outputs, at most 2.5 um from the TIELO of their bit, 5 um allowed
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    layout (build/eco13/flow/results/final.def): EQUIVALENT (exit 0)
    scan flops 4107, on chains 4097, spare flops tied off the chains 10, other flops 5
    PASS: every instance is approved, SLVT share 19.76% of the netlist cells

The ECO script's ``check_setup`` lists 19 unconstrained endpoints, the
unused write-data bits ``ahb_hwdata[31:14]`` and ``ahb_htrans[0]`` as in
release 1.2, and no spare pin. The revision bench's six runs and the
overrun bench's ten pass on the patched RTL (``make eco13-bench``).

Failed or unchecked
-------------------

- A first ECO run stopped at its first new net: release 1.2's ECO had
  already named cells and nets ``eco_cell_*`` and ``eco_net_*`` in the
  start database. Each ECO's cones now take a prefix of their own
  (``eco13``), and release 1.2's edit list and final DEF rebuilt from the
  changed scripts are byte-equal to r20's.
- The first run of the ECO's own checks failed in the scan tracer on the
  ten tied spare flops (item V10), and the overrun bench's ``map`` run
  failed on 0x020, which it still took as unmapped. The tracer now leaves
  out tied spare flops only, and ``map`` takes 0x024.
- The sign-off's count of added cells (265) is four below the ECO's change
  list (269). The difference was not traced.
- 1.15 um2 is left for hold buffers, against the 2 um2 that the plan keeps.
- The global-route overflow of the incremental routes is not reported.
- The mutants check drew no mutant in the revision logic. The hand-planted
  faults of the revision bench cover it, and two qualifiers of the new start
  (phase idle, no early access) are caught by none, since no legal master
  reaches those states with an address phase.
- Spares are checked for place, ties and clocks only. No metal-only change
  has been rehearsed.
