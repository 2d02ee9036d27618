r31: release 1.6 sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 95b387f (release 1.6) beside
the lock, with ``build/`` empty and eight threads. It rebuilt release 1.1
from synthesis to the hand-off and ran its whole sign-off and our own
scripts, then release 1.2's ECO, release 1.3's ECO and the fresh layouts of
releases 1.4, 1.5 and 1.6 with their spares, each with its whole sign-off
and our own scripts. It ended with exit status 0 after 114 minutes 10
seconds, of which the first 70 ran beside a CI run of the same commit. The
final DEFs of releases 1.4, 1.5 and 1.6 equal those built from the same
sources before it (release 1.6's is r30's), so the picture of r30 is this
layout's.

Sign-off
--------

::

    SIGNOFF PASS batik_pifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco13: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_rel14: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_rel15: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 1 s
    PASS  bench        15 of 15 items passed, 191 s
    PASS  slack        42 of 42 items passed, 193 s
    PASS  frozen       4 of 4 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 208 s
    PASS  mutants      2 of 2 items passed, 743 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): build/rel16/src/rtl/pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=24997 cell_area_um2=4439.4 wire_length_um=3.2334e+05 power_mw=232.28
      setup_slack_ns=0.015981 hold_slack_ns=0.012382
    SIGNOFF PASS batik_pifo_rel16: 31 passed; not applicable: antenna, levels, faults

The first five lines are releases 1.1 to 1.5, each with its record
compared; release 1.5's configuration no longer holds the views, which now
come from release 1.6. The rest is release 1.6, whose rebuilt check held
the committed views to the ones just built, whose frozen check held ports,
pins, pin order and outline to release 1.5's final DEF, and whose record
check compared the run with the rows that r30 wrote.

Our own scripts on release 1.6's layout, as ``make signoff`` printed them:

::

    FAIL pins enqueue: 1 of 28 off the west edge, such as enq_valid
    FAIL macro straps: 1 M5 or M6 straps beyond the macros' halos, such as M6 (40.000, 60.000) to (47.000, 60.000)
    FLOORPLAN CHECK PASS
    FAIL spare ties: 1 faults on 387 spare inputs, such as spare_level1_0_nand2_0 A (open)
    PASS utilization: 62.5% of the L-shaped core (4618 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare reach: all 31663 logic cells within 40 um of a cluster's tie, worst 37.0 um (clkbuf_0__06923_ to spare_rank_8_tielo)
    PASS revision ties: 4 TIEHI spares with open outputs, at most 0.3 um from the TIELO of their bit, 5 um allowed
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    stuck register: NOT-EQUIVALENT (exit 1) in 74 s
    layout (/work/rel_16/build/rel16/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/rel16/synth/batik_pifo.v): EQUIVALENT (exit 0)
    SCAN FAIL: 1 of 17 chains
    SCAN PASS: 17 chains, longest 257, 530 bits each
    RTL: XCHECK PASS
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 18.68% of the netlist cells, 12.38% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    root node update                              41.1
    level node update and forward                 33.4
    extract refill chain into the result          58.6
    worst of all 12751 endpoints                  16.0  u_rank.pending_enable[6]$_SDFF_PP1_/D <- u_rank.u_table.g_bank[6].u_ram.g_128x64.u_macro/rdata_out[33]

The FAIL lines are the planted faults that each check must catch first.
The fault, reset-skew and unit benches and the sixteen faults planted in
the rank unit are not part of ``make signoff``; they ran in the CI run of
the same commit (``make rel16-bench``), the new fault runs failing on
release 1.5's RTL, every run passing on release 1.6's, each planted fault
failing its run, and the monitor's unit bench failing on both planted
faults before passing. The scrub bench, the run with the register-file
gates open and the view corner check ran on release 1.1's sources and
layout, each after its planted faults, and the view corner check on the
committed views, which are release 1.6's.

CI
--

``.ci/run`` on a clean clone of 95b387f with an empty HOME passed in
70 min 10 s, beside this run. Its final DEFs of releases 1.5 and 1.6 equal
r28's and r30's.
