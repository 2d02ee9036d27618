r26: release 1.4, the four mends laid out afresh with spare cells
=================================================================

Release 1.4 mends four faults of release 1.3 (*Batik-PIFO design review*,
rows W1 to W4). The three patches are applied to a copy of the frozen
sources and synthesized by the same script (``make rel14-synth``, about a
minute and a half). The flow of release 1.1 lays the netlist out in
``build/rel14/base`` (``make rel14-base``, about five minutes on eight
threads), and ``eco/eco.tcl`` with ``eco/spares.tcl`` places the spare
clusters and the opposite revision ties on that routed database with an
empty edit list (``make rel14-route``, 10 s), followed by the final stage,
views and hand-off (about 1.5 minutes). The netlist is the one that r25's
fix gave.

.. image:: r26_release_1_4.png
   :width: 480

White rings mark the 18 clusters (at their tie cells) and the four opposite
revision ties beside the metal-revision ties of the register block, at
about (40, 27 to 38) um.

What changed
------------

- RTL: the core access's drain state, the overrun monitor's hold (three
  registers), the register block's payload gate, and the rank unit's
  write-back and read port (two registers); REVISION reads 0x0000_0140.
- Layout: a fresh layout with release 1.3's outline, rows, pins and
  register-file places, which the sign-off's frozen check holds against
  release 1.3's final DEF (ports, pins, pin order, outline).
- Spares: the greedy cover took 12 clusters and the top-up 6 more (enqueue,
  arbiter, refill, dequeue, core access, crossings), 18 clusters of 198
  cells and 4 opposite ties, 20.25 um2. Clusters by unit: enqueue 1,
  arbiter 1, level 1 2, level 2 1, level 3 3, refill 1, dequeue 1, rank 4,
  core access 1, register block 2, crossings 1. The worst reach is 38.6 um
  (``hold8228`` to ``spare_level3_5_tielo``). The spare flops hang on
  leaves with room, the fullest at 45 sinks against 54.
- Scan: 17 chains of 250 to 251 and 89 flops, stitched afresh; the 9 spare
  flops stand off them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r22)
     - Release 1.4 (r26)
   * - Setup, worst, SS (sign-off)
     - +22.6 ps
     - +31.7 ps
   * - Hold, worst, FF (sign-off)
     - +12.5 ps
     - +12.3 ps
   * - Root node update loop
     - +29.9 ps
     - +35.3 ps
   * - Level node update and forward loop
     - +25.9 ps
     - +31.7 ps
   * - Extract refill chain
     - +55.4 ps
     - +88.8 ps
   * - Utilization, routed
     - 62.495% (4,626.1 um2 of cells and taps)
     - 62.37% (4,595.4 um2, of which spares 20.3)
   * - Cells in the netlist, routed
     - 32,403
     - 31,916
   * - Power on the workload
     - 231.92 mW
     - 231.97 mW
   * - Static drop
     - 6.1 mV (0.87%)
     - 6.1 mV (0.87%)
   * - SLVT share of netlist cells
     - 19.8%
     - 27.2%
   * - Global-route overflow
     - not reported (incremental)
     - 7 tracks (fresh route)
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins

The worst path of all is now the level-2 node update loop
(``u_tree.u_level2.refilled_side_slot[21]`` to ``result_slot[10]``,
+31.7 ps). The rank unit's worst are the multiplier's low sum (+35.3 ps)
and the scrub compare into the write enables (+57.4 ps), and the finish
stage into ``table_flast_q`` keeps +71.3 ps. The SLVT share rose because
the fresh repair swapped 17,917 cells to another threshold; the limit is
35%.

Benches
-------

``make rel14-bench`` runs each fault and reset-skew run on release 1.3's
RTL, where it must fail, and then on release 1.4's:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - Release 1.4
   * - ``core_reset_refused``
     - 18 of 120 points leave SHIFT at 3 (falls 2.75 to 1.90 ns before the
       address phase)
     - pass, 120 ERROR, SHIFT 8
   * - ``core_reset_back_to_back``
     - 18 of 160 points leave SHIFT at 3 (falls 1.25 to 2.10 ns after the
       first OKAY)
     - pass
   * - ``core_reset_weight``
     - 18 of 120 points leave WEIGHT at 411
     - pass, WEIGHT 256
   * - ``late_after_clear``
     - the clear sticks with V standing still, 4 packets ranked 9,991 ahead
       of V + inc, LATE 0 after they left
     - pass, LATE 1
   * - ``stream_one_flow``
     - 1,000 packets in 1,995 cycles
     - 1,000 in 1,000, every rank right
   * - ``stream_word_pair``
     - 400 packets in 795 cycles
     - 400 in 400 (the partner pattern, printed: 1,166 for 1,000)
   * - ``stream_rotation``
     - 1,000 in 1,199 (five flows), 1,000 in 1,131 (eight of one bank)
     - 1,000 in 1,000 each
   * - ``near_flows``
     - 297, 576 and 111 cycles where 296, 512 and 104 are expected
     - pass, every rank right
   * - ``replay_clear`` (reset-skew)
     - LATE 0 after the fabric reset at the WEIGHT read's start
     - pass, LATE 1
   * - ``replay_write`` (reset-skew)
     - SHIFT 5 after the core reset and the replayed write
     - pass, SHIFT 8

The revision bench (``+revision=00000140``) and the overrun bench with
``+hold`` pass every run on release 1.4, and without the plusargs the
overrun and revision benches still pass on releases 1.2 and 1.3
(``make eco-bench``, ``make eco13-bench``).

Checks
------

The first whole run of ``signoff/batik_pifo_rel14.toml`` passed every
check but the record, which had no rows yet, and its mutant check left one
survivor in the new write-back compare (``u_rank.operand_flow[8]`` stuck at
0). ``near_flows`` was written for it and fails on it. The second whole
run, with ``--record``, wrote release 1.4's rows of ``runs/signoff.csv``
and took 15 min 54 s. Its mutant check left only the known survivor of the
level-2 refilled sort (*Batik-PIFO specification*, section Verification):

::

    PASS  frozen       4 of 4 items passed, 299 s
    PASS  slack        42 of 42 items passed, 268 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  bench        15 of 15 items passed, 254 s
    PASS  crossings    8 of 8 items passed, 265 s
    PASS  ir           2 of 2 items passed, 879 s
    PASS  drc          3 of 3 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 893 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): ...pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batik_pifo_rel14: 30 passed; not applicable: antenna, levels, faults, record
    figures (report.json): power_mw=231.97 setup_slack_ns=0.031714 hold_slack_ns=0.012277 ir_drop_pct=0.870
      mutants_percent=96.7 control_mutants_percent=100.0 lines_percent=99.2 branches_percent=99.0

Our own scripts on the layout (``make rel14-checks``, with
``make loop-slack`` on the sign-off's table):

::

    FAIL pins enqueue: 1 of 28 off the west edge, such as enq_valid
    FAIL macro straps: 1 M5 or M6 straps beyond the macros' halos, such as M6 (40.000, 60.000) to (47.000, 60.000)
    FLOORPLAN CHECK PASS
    FAIL spare ties: 1 faults on 387 spare inputs, such as spare_level1_0_nand2_0 A (open)
    PASS utilization: 62.4% of the L-shaped core (4595 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare reach: all 31714 logic cells within 40 um of a cluster's tie, worst 38.6 um (hold8228 to spare_level3_5_tielo)
    PASS revision ties: 4 TIEHI spares with open outputs, at most 0.8 um from the TIELO of their bit, 5 um allowed
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    stuck register: NOT-EQUIVALENT (exit 1) in 78 s
    layout (build/rel14/flow/results/final.def): EQUIVALENT (exit 0)
    SCAN FAIL: 1 of 17 chains
    SCAN PASS: 17 chains, longest 251, 518 bits each
    XCHECK FAIL
    RTL: XCHECK PASS
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 27.19% of the netlist cells, 18.08% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    root node update                              35.3  u_tree.u_root.root_count[79]$_SDFFE_PP0P_/D <- u_tree.u_root.root_count[20]$_SDFFE_PP0P_/QN
    level node update and forward                 31.7  u_tree.u_level2.result_slot[10]$_DFF_P_/D <- u_tree.u_level2.refilled_side_slot[21]$_DFF_P_/QN
    extract refill chain into the result          88.8  u_dequeue.result_rank[14]$_SDFF_PP0_/D <- u_tree.u_level2.refilled_slot[14]$_DFF_P_/QN

Each FAIL line is a planted fault that its check must catch first (a pin
off its edge, a strap off the macros, a floating spare input, a stuck
register, a broken chain, an unknown control output, a spare flop's scan
enable off its tie).

Not run or not checked
----------------------

- The reset-skew model acts at the request register only; the other
  crossing endpoints were read in the RTL.
- The enqueue that comes exactly five after the other flow of its word, that
  flow not returning in between, still waits one cycle; ``near_flows``
  requires that wait and ``stream_word_pair`` prints its cost.
- r25's database was overwritten by this run in the same folder; its
  figures are in its record.
