r29: release 1.5 sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 4505921 (release 1.5) beside
the lock, with ``build/`` empty and eight threads. It rebuilt release 1.1
from synthesis to the hand-off and ran its whole sign-off and our own
scripts, then release 1.2's ECO, release 1.3's ECO and the fresh layouts of
releases 1.4 and 1.5 with their spares, each with its whole sign-off and our
own scripts. It ended with exit status 0 after 100 minutes 13 seconds, of
which the first 64 ran beside a CI run of the same commit. The final DEFs
of all five releases equal those built from the same sources before it
(release 1.5's is r28's, release 1.4's r26's), so the picture of r28 is this
layout's.

Sign-off
--------

::

    SIGNOFF PASS batik_pifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_rel14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 164 s
    PASS  slack        42 of 42 items passed, 174 s
    PASS  bench        15 of 15 items passed, 179 s
    PASS  frozen       4 of 4 items passed, 193 s
    PASS  mutants      2 of 2 items passed, 649 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): build/rel15/src/rtl/pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=25051 cell_area_um2=4437.3 wire_length_um=3.2322e+05 power_mw=232.11
      setup_slack_ns=0.014246 hold_slack_ns=0.012399
    SIGNOFF PASS batik_pifo_rel15: 31 passed; not applicable: antenna, levels, faults

The first four lines are releases 1.1 to 1.4, each with its record
compared; release 1.4's configuration no longer holds the views, which now
come from release 1.5. The rest is release 1.5, whose rebuilt check held
the committed views to the ones just built, whose frozen check held ports,
pins, pin order and outline to release 1.4's final DEF, and whose record
check compared the run with the rows that r28 wrote.

Our own scripts on release 1.5's layout, as ``make signoff`` printed them:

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
    stuck register: NOT-EQUIVALENT (exit 1) in 61 s
    layout (/work/rel_15/build/rel15/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/rel15/synth/batik_pifo.v): EQUIVALENT (exit 0)
    SCAN FAIL: 1 of 17 chains
    SCAN PASS: 17 chains, longest 258, 532 bits each
    RTL: XCHECK PASS
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 17.19% of the netlist cells, 11.53% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    level node update and forward                 22.4  u_tree.u_level3.op_entry[5]$_DFF_P_/D <- u_tree.u_level2.g_ram[0].u_ram.g_64x64.u_macro/rdata_out[37]
    worst of all 12757 endpoints                  14.2  u_rank.pending_enable[4]$_SDFF_PP1_/D <- u_rank.u_table.g_bank[4].u_ram.g_128x64.u_macro/rdata_out[33]

The FAIL lines are the planted faults that each check must catch first.
The fault, reset-skew and unit benches are not part of ``make signoff``;
they ran in the CI run of the same commit (``make rel15-bench``), the new
fault runs failing on release 1.4's RTL and every run passing on release
1.5's, and the monitor's unit bench failing on both planted faults before
passing. The scrub bench, the run with the register-file gates open and the
view corner check ran on release 1.1's sources and layout, each after its
planted faults, and the view corner check on the committed views, which are
release 1.5's.

CI
--

``.ci/run`` on a clean clone of 4505921 with an empty HOME passed in
63 min 48 s, beside this run. Its final DEFs of releases 1.4 and 1.5 equal
r26's and r28's.
