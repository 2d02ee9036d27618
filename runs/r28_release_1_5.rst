r28: release 1.5, the two mends laid out afresh with spare cells
================================================================

Release 1.5 mends two faults of release 1.4 (*Batik-PIFO design review*,
rows X1 and X2). The four patches are applied to a copy of the frozen
sources and synthesized by the same script (``make rel15-synth``, about two
minutes). The flow of release 1.1 lays the netlist out in
``build/rel15/base`` (``make rel15-base``, about five minutes on eight
threads), and ``eco/eco.tcl`` with ``eco/spares.tcl`` places the spare
clusters and the opposite revision ties on that routed database with an
empty edit list (``make rel15-route``), followed by the final stage, views
and hand-off. The layout, the patch and the configuration are those of
commit 34d0eb3; the fault bench gained one part after this run's first
sign-off (below).

.. image:: r28_release_1_5.png
   :width: 480

White rings mark the 20 clusters (at their tie cells) and the four opposite
revision ties beside the metal-revision ties of the register block, at
about (41, 26 to 45) um.

What changed
------------

- RTL: each of the monitor's three records keeps a flag from its first
  cycle past the bound until pass ends drop it (three registers), and a
  pass end waits while an entry carries a Flast. In the rank unit an
  enqueue read that meets a write from the finish stage goes ahead and
  closes it, taking its own half from the write registers and carrying the
  other half's Flast (19 registers in each of five entries). One read
  network now serves both table entries and the weight port. REVISION reads
  0x0000_0150.
- Synthesis: 25,095 cells, 4,207 registers, 14,083.0 um2 (release 1.4:
  25,088, 4,107, 14,077.3). The rank unit alone, synthesized on its own
  for a comparison, came to 5,143.5 um2 against 5,138.1 for release 1.4's,
  since dropping the second read network paid for most of the carried
  Flasts.
- Layout: a fresh layout with release 1.4's outline, rows, pins and
  register-file places, which the sign-off's frozen check holds against
  release 1.4's final DEF (ports, pins, pin order, outline). After global
  routing the repair found 41 endpoints with setup violations and inserted
  537 hold buffers. Global routing ended with 3 tracks of overflow, the
  tightest area at (31, 85) um.
- Spares: the greedy cover took 14 clusters and the top-up 6 more (enqueue,
  arbiter, refill, dequeue, core access, crossings), 20 clusters of 220
  cells and 4 opposite ties, 22.5 um2. Clusters by unit: enqueue 1,
  arbiter 1, level 1 3, level 2 1, level 3 3, refill 1, dequeue 1, rank 5,
  core access 1, register block 2, crossings 1. The worst reach is 36.1 um
  (``hold9185`` to ``spare_level3_5_tielo``). The spare flops hang on
  leaves with room, the fullest at 44 sinks against 45.
- Scan: 17 chains of 257 to 258 and 89 flops, stitched afresh; the 10 spare
  flops stand off them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (r26)
     - Release 1.5 (r28)
   * - Setup, worst, SS (sign-off)
     - +31.7 ps
     - +14.2 ps
   * - Hold, worst, FF (sign-off)
     - +12.3 ps
     - +12.4 ps
   * - Root node update loop
     - +35.3 ps
     - +25.9 ps
   * - Level node update and forward loop
     - +31.7 ps
     - +22.4 ps
   * - Extract refill chain
     - +88.8 ps
     - +52.3 ps
   * - Utilization, routed
     - 62.37% (4,595.4 um2 of cells and taps)
     - 62.46% (4,616.1 um2, of which spares 22.5)
   * - Cells in the netlist, routed
     - 31,916
     - 31,978
   * - Power on the workload
     - 231.97 mW
     - 232.11 mW
   * - Static drop
     - 6.1 mV (0.87%)
     - 6.4 mV (0.92%)
   * - SLVT share of netlist cells
     - 27.2%
     - 17.2%
   * - Global-route overflow
     - 7 tracks
     - 3 tracks
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins

The worst path of all runs from bank 4's read data through the scrub's
far compare into the write enables' compare copy
(``u_rank.u_table.g_bank[4]`` ``rdata_out[33]`` to
``u_rank.pending_enable[4]``, +14.2 ps), through the 18-bit subtractor of
the compare. In release 1.4's layout the same path kept +57.4 ps (r26). Its
logic is as before apart from the carried Flasts' term in the bank enables
behind the compare, so the difference comes from the fresh placement and
repair, which this run did not analyse further. The critical loops keep
+22.4 ps or more. Every figure of the fresh layout moves against release
1.4's, since placement and repair start again. The SLVT share fell to
17.2%; the two repairs' threshold swaps were not compared.

Benches
-------

``make rel15-bench`` runs the two new fault runs on release 1.4's RTL,
where each must fail, then every fault and reset-skew run on release 1.5's
with ``+partner_wait=0``, the revision bench (``+revision=00000150``), the
overrun bench with ``+hold +sticky`` and the monitor's unit bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4
     - Release 1.5
   * - ``burst_wrap``
     - the clear sticks with V standing still, 29 of 96 packets ranked from
       the tag 131,071, 20,742 ahead of V; LATE 0 after they left
     - pass, LATE 1 after the clear and at the end (29 misread)
   * - ``partner_streams``
     - 1,166 cycles for 1,000 packets in periods of six, 1,100 in periods of
       ten, 1,100 in one bank, 1,199 for the chain, 71 to 95 more for random
       meetings; every rank right
     - pass, one packet a cycle in every timed part, every rank right
   * - ``near_flows`` with ``+partner_wait=0``
     - 104 cycles for the 96 packets of the word partners
     - pass, 96 in 96
   * - every other fault and reset-skew run
     - pass (release 1.4's own runs)
     - pass
   * - monitor unit bench
     - not run (release 1.4's monitor has no carried-Flast input)
     - pass, 202,362 cycles, 1,043 pass ends, 54 events; fails on copies
       whose flags do not move with the records or whose hold on word 127
       leaves the carried Flasts out

The overrun bench's ``clear_race`` needed a new pulse under ``+sticky``
(review row X7); all ten overrun runs pass on releases 1.4 and 1.5 with
``+hold +sticky``, and without ``+sticky`` every run is as before.

Faults planted by hand in a scratch copy of the patched RTL, each run
through the fault, overrun and testbench runs (not repeated by make): 27 in
the carried-Flast logic and three in the monitor's flags. The benches kill
all but the two that are equivalent to the design (review row X8).

Checks
------

The first whole run of ``signoff/batik_pifo_rel15.toml`` (``make
rel15-signoff``, 14 min) passed every check but the record, which had no
rows yet. Its mutant check left a survivor in the new logic:

::

    PASS  slack        42 of 42 items passed, 220 s
    PASS  frozen       4 of 4 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 840 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 2 (all): ...pifo_rank_unit.sv:707: u_rank.pending_own stuck at 1
            note: survivor 6 (all): ...pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL batik_pifo_rel15 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults
    figures: power_mw=232.11 setup_slack_ns=0.014246 hold_slack_ns=0.012399 ir_drop_pct=0.919 mutants_percent=93.3

A write of ``pending_own`` stuck at 1 makes an enqueue that meets a
carrier's write of its half alone also carry the carrier's own, superseded
Flast, and write it over the newer one. ``partner_streams`` gained a part
for it (f ^ 16 returning one to four enqueues after itself, f five after
f ^ 16), which fails on that mutant and passes on release 1.5 (commit
76c3893). The second whole run, with ``--record``, wrote release 1.5's rows
of ``runs/signoff.csv``:

::

    PASS  bench        15 of 15 items passed, 183 s
    PASS  equiv        6 of 6 items passed, 245 s
    PASS  slack        42 of 42 items passed, 250 s
    PASS  frozen       4 of 4 items passed, 282 s
    PASS  ir           2 of 2 items passed, 787 s
    PASS  drc          3 of 3 items passed, 826 s
    PASS  mutants      2 of 2 items passed, 862 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): ...pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batik_pifo_rel15: 30 passed; not applicable: antenna, levels, faults, record
    figures (report.json): power_mw=232.11 setup_slack_ns=0.014246 hold_slack_ns=0.012399 ir_drop_pct=0.919
      mutants_percent=96.7 control_mutants_percent=100.0 lines_percent=99.2 branches_percent=99.1

It took about 14 minutes, and its mutant check left only the known
survivor of the level-2 refilled sort (*Batik-PIFO specification*, section
Verification). The design's own bench alone kills 86.7% of the drawn
mutants (release 1.4: 90.0%), within the bars.

Our own scripts on the layout (``make rel15-checks``, with
``make loop-slack`` on the sign-off's table):

::

    FAIL pins enqueue: 1 of 28 off the west edge, such as enq_valid
    FAIL macro straps: 1 M5 or M6 straps beyond the macros' halos, such as M6 (40.000, 60.000) to (47.000, 60.000)
    FLOORPLAN CHECK PASS
    FAIL spare ties: 1 faults on 430 spare inputs, such as spare_level1_0_nand2_0 A (open)
    PASS utilization: 62.5% of the L-shaped core (4616 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare reach: all 31754 logic cells within 40 um of a cluster's tie, worst 36.1 um (hold9185 to spare_level3_5_tielo)
    PASS revision ties: 4 TIEHI spares with open outputs, at most 0.3 um from the TIELO of their bit, 5 um allowed
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    stuck register: NOT-EQUIVALENT (exit 1) in 99 s
    layout (build/rel15/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/rel15/synth/batik_pifo.v): EQUIVALENT (exit 0)
    SCAN FAIL: 1 of 17 chains
    SCAN PASS: 17 chains, longest 258, 532 bits each
    XCHECK FAIL
    RTL: XCHECK PASS
    PASS: every instance is approved, SLVT share 17.19% of the netlist cells, 11.53% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    root node update                              25.9  u_tree.u_root.root_count[38]$_SDFFE_PP0P_/D <- u_tree.u_root.root_count[52]$_SDFFE_PP0P_/QN
    level node update and forward                 22.4  u_tree.u_level3.op_entry[5]$_DFF_P_/D <- u_tree.u_level2.g_ram[0].u_ram.g_64x64.u_macro/rdata_out[37]
    extract refill chain into the result          52.3  u_dequeue.result_rank[10]$_SDFF_PP0_/D <- u_tree.u_level3.g_bank[2].g_ram[0].u_ram.g_128x64.u_macro/rdata_out[12]
    worst of all 12757 endpoints                  14.2  u_rank.pending_enable[4]$_SDFF_PP1_/D <- u_rank.u_table.g_bank[4].u_ram.g_128x64.u_macro/rdata_out[33]

Each FAIL line is a planted fault that its check must catch first (a pin
off its edge, a strap off the macros, a floating spare input, a stuck
register, a broken chain, an unknown control output, a spare flop's scan
enable off its tie). The utilization line rounds 62.455% up.

Not run or not checked
----------------------

- No bench times an enqueue read behind a scrub write, which still waits a
  cycle (review row X6).
- ``partner_streams`` prints, and does not bar, its part with the finish
  stage held by extracts.
- The faults planted by hand are not repeated by make; the monitor's unit
  bench repeats two of them.
- The register files' timing views are typical only, so the worst path,
  which starts at a register file, is an estimate.
