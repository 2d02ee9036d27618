r21: release 1.2 sign-off from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 6f3af77 (release 1.2 at
374a577 and its README) beside the lock, with ``build/`` empty and eight
threads. It rebuilt release 1.1 from synthesis to the hand-off, ran its
whole sign-off and our own scripts, then applied the patch, synthesized the
patched RTL, ran the ECO on the 1.1 routed database through the final stage
and the hand-off, ran the ECO's whole sign-off and our own scripts on its
layout, and ended with exit status 0 after 13 minutes 49 seconds. The final
DEF of release 1.1 equals that of r16, and the ECO's that of r20, so the
picture of r20 is this layout's.

Sign-off
--------

::

    SIGNOFF PASS batik_pifo: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  frozen       7 of 7 items passed, 78 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ops_per_kcycle=1000 bench_extract_latency_cycles=4 bench_cycles=25740 synth_cells=24963
      die_area_um2=31182 core_area_um2=30408 cell_area_um2=4420.9 wire_length_um=3.4763e+05 power_mw=231.89
    SIGNOFF PASS batik_pifo_eco: 31 passed; not applicable: antenna, levels, faults

The first line is the frozen release 1.1 (figures as in r18 and r19), the
rest the ECO. Both record checks compared the runs with ``runs/signoff.csv``
as r20 wrote it. The slot-7 mutant of release 1.1 was proved equivalent in
this run, so 1.1's own bench reached 100% of both draws.

Our own scripts on the ECO's layout, as ``make signoff`` printed them:

::

    PASS scan balance: core chains of 250 to 251 flops, fabric chain of 89
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    layout (build/eco/flow/results/final.def): EQUIVALENT (exit 0)
    synthesis (build/eco/synth/batik_pifo.v): EQUIVALENT (exit 0)
    SCAN PASS: 17 chains, longest 251, 518 bits each
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 19.93% of the netlist cells, 13.36% of the standard cells
    worst of all 12546 endpoints                  14.5  u_rank.write_flast_enable[25]$_SDFF_PP1_/D

The scrub bench, the run with the register-file gates open and the view
corner check ran on release 1.1's sources and layout, as in r19, each after
its planted faults. ``make signoff`` does not run the overrun bench alone;
the ECO's sign-off runs it as an extra bench.
