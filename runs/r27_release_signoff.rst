r27: release 1.4 sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit b0c73e1 (release 1.4) beside
the lock, with ``build/`` empty and eight threads. It rebuilt release 1.1
from synthesis to the hand-off and ran its whole sign-off and our own
scripts, then release 1.2's ECO, release 1.3's ECO and release 1.4's fresh
layout with its spares, each with its whole sign-off and our own scripts. It
ended with exit status 0 after 93 minutes 58 seconds, of which the first 30
ran beside a CI run of the same commit. The final DEFs of all four releases
equal those built from the same sources before it (release 1.4's is r26's),
so the picture of r26 is this layout's.

Sign-off
--------

::

    SIGNOFF PASS batik_pifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  bench        15 of 15 items passed, 213 s
    PASS  equiv        6 of 6 items passed, 292 s
    PASS  slack        42 of 42 items passed, 308 s
    PASS  frozen       4 of 4 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 628 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=25044 cell_area_um2=4416.5 wire_length_um=3.4496e+05 power_mw=231.97
      setup_slack_ns=0.031714 hold_slack_ns=0.012277 timed_endpoints=25239
    SIGNOFF PASS batik_pifo_rel14: 31 passed; not applicable: antenna, levels, faults

The first three lines are releases 1.1, 1.2 and 1.3, each with its record
compared; release 1.3's configuration no longer holds the views, which now
come from release 1.4. The rest is release 1.4, whose rebuilt check held
the committed views to the ones just built, whose frozen check held ports,
pins, pin order and outline to release 1.3's final DEF, and whose record
check compared the run with the rows that r26 wrote.

Our own scripts on release 1.4's layout, as ``make signoff`` printed them:

::

    FAIL pins enqueue: 1 of 28 off the west edge, such as enq_valid
    FAIL macro straps: 1 M5 or M6 straps beyond the macros' halos, such as M6 (40.000, 60.000) to (47.000, 60.000)
    FLOORPLAN CHECK PASS
    FAIL spare ties: 1 faults on 387 spare inputs, such as spare_level1_0_nand2_0 A (open)
    PASS utilization: 62.4% of the L-shaped core (4595 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare reach: all 31714 logic cells within 40 um of a cluster's tie, worst 38.6 um (hold8228 to spare_level3_5_tielo)
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    stuck register: NOT-EQUIVALENT (exit 1) in 77 s
    layout (/work/rel_14/build/rel14/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/rel14/synth/batik_pifo.v): EQUIVALENT (exit 0)
    SCAN FAIL: 1 of 17 chains
    SCAN PASS: 17 chains, longest 251, 518 bits each
    RTL: XCHECK PASS
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 27.19% of the netlist cells, 18.08% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    level node update and forward                 31.7  u_tree.u_level2.result_slot[10]$_DFF_P_/D <- u_tree.u_level2.refilled_side_slot[21]$_DFF_P_/QN

The FAIL lines are the planted faults that each check must catch first.
The fault and reset-skew benches are not part of ``make signoff``; they ran
in the CI run of the same commit (``make rel14-bench``), every run failing
on release 1.3's RTL and passing on release 1.4's. The scrub bench, the run
with the register-file gates open and the view corner check ran on release
1.1's sources and layout, each after its planted faults, and the view
corner check on the committed views, which are release 1.4's.

CI
--

``.ci/run`` on a clean clone of b0c73e1 with an empty HOME passed in
52 min 25 s, beside this run. Its release 1.4 final DEF equals r26's.
