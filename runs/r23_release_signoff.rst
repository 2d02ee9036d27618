r23: release 1.3 sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 433ee7b (release 1.3) beside
the lock, with ``build/`` empty and eight threads. It rebuilt release 1.1
from synthesis to the hand-off and ran its whole sign-off and our own
scripts, then release 1.2's ECO on that layout with its sign-off and our
own scripts, and then release 1.3's ECO on release 1.2's layout with its
sign-off and our own scripts. It ended with exit status 0 after 23 minutes
40 seconds. The final DEFs of release 1.2 and release 1.3 equal those of r20
and r22, so the picture of r22 is this layout's.

Sign-off
--------

::

    SIGNOFF PASS batik_pifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS batik_pifo_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 76 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: synth_cells=24614 cell_area_um2=4447.2 wire_length_um=3.5004e+05 power_mw=231.92
      setup_slack_ns=0.022618 hold_slack_ns=0.012457 timed_endpoints=25217
    SIGNOFF PASS batik_pifo_eco13: 31 passed; not applicable: antenna, levels, faults

The first line is the frozen release 1.1 and the second release 1.2, each
with its record compared; release 1.2's configuration no longer holds the
views, which now come from release 1.3. The rest is release 1.3, whose
rebuilt check held the committed views to the ones just built and whose
record check compared the run with the rows that r22 wrote.

Our own scripts on release 1.3's layout, as ``make signoff`` printed them:

::

    FAIL spare ties: 1 faults on 411 spare inputs, such as spare_level1_0_nand2_0 A (open)
    PASS utilization: 62.5% of the L-shaped core (4626 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    PASS spare reach: all 32189 logic cells within 40 um of a cluster's tie, worst 37.9 um (hold7249 to spare_level3_2_tielo)
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    layout (build/eco13/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/eco13/synth/batik_pifo.v): EQUIVALENT (exit 0)
    scan flops 4107, on chains 4097, spare flops tied off the chains 10, other flops 5
    SCAN PASS: 17 chains, longest 251, 518 bits each
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 19.76% of the netlist cells, 13.28% of the standard cells
    FAIL: scan flop spare_level1_0_flop is on no chain
    worst of all 12546 endpoints                  22.6  u_rank.write_flast_enable[25]$_SDFF_PP1_/D

The two FAIL lines are the planted faults that the spare checks must catch
first (a floating spare input, a spare flop's scan enable off its tie).
The scrub bench, the run with the register-file gates open and the view
corner check ran on release 1.1's sources and layout, each after its
planted faults, and the view corner check on the committed views, which are
release 1.3's.

Failed or unchecked
-------------------

- ``make signoff`` runs neither the overrun bench nor the revision bench
  alone; release 1.3's sign-off runs both as extra benches.
- CI (``.ci/run`` on a clean clone of the same commit, empty HOME) passed
  in 13 minutes 7 seconds.
