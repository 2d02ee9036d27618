r19: release 1.1 again, with the notch markers tried a fourth time
==================================================================

Two questions were open after r18: whether release 1.1 still passes the
sign-off command as it is installed now (version 1.6d), and whether the
router's 70 markers at the notch pins, which stand in ``signoff/pending`` as
the tool's, go away with settings that were not tried before.

Release 1.1 from a clean checkout
---------------------------------

``make signoff`` ran on a fresh clone of commit fa66feb (release 1.1's
commit bf0dd07 plus documents only) beside the lock, with ``build/`` empty.
It rebuilt synthesis, the layout to the final stage, the hand-off views and
the cell report, ran the whole sign-off in both modes and then our own
scripts, and ended with exit status 0 after 8 minutes 50 seconds on eight
threads. The final DEF is byte for byte r16's (sha256 f50584ee...), so the
layout picture of r16 is this layout's.

.. image:: r16_routed.png
   :width: 480

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 96 s
    PASS  routing      6 of 6 items passed, 150 s
    PASS  power        4 of 4 items passed, 216 s
    PASS  drc          3 of 3 items passed, 271 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 290 s
    PASS  mutants      2 of 2 items passed, 293 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  clocks       16 of 16 items passed, 320 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ops_per_kcycle=1000 bench_extract_latency_cycles=4 bench_cycles=25740 synth_cells=24950
      die_area_um2=31182 core_area_um2=30408 cell_area_um2=4392.4 wire_length_um=3.4339e+05 power_mw=231.81
      period_ns=0.909 setup_slack_ns=0.014755 hold_slack_ns=0.012457 ...
    SIGNOFF PASS batik_pifo: 30 passed; not applicable: frozen, antenna, levels, faults

Our own scripts, as ``make signoff`` printed them:

::

    markers 70: 70 against the notch on 35 pins, 0 others
    ROUTER MARKERS PASS
    PASS utilization: 62.3% of the L-shaped core (4571 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    layout (.../final.def): EQUIVALENT (exit 0) ... in 5 s
    synthesis (build/synth/batik_pifo.v): EQUIVALENT (exit 0) ... in 5 s
    PASS: every instance is approved, SLVT share 20.08% of the netlist cells, 13.40% of the standard cells
    root node update                              29.9
    level node update and forward                 25.9
    extract refill chain into the result          55.4
    worst of all 12488 endpoints                  14.8  u_rank.write_flast_enable[25]$_SDFF_PP1_/D

Every figure equals r17's and r18's: power 231.8 mW, setup +14.8 ps at SS,
hold +12.5 ps at FF, 24,950 cells after synthesis in the sign-off's count.
Each own check also failed first on its planted fault.

The notch markers, fourth attempt
---------------------------------

The router's message (DRT-9950) says that it counts a notch of the die as an
obstruction and that no wire mends the markers. Two settings of the router
that were not tried before bear on that: its rule for how close metal may
come to the die's edge, and its own mend of the markers left on a routed
design. r16's routed database (the same layout as this release's) was read
into the router on eight threads and checked three times: as it stands,
with metal allowed up to the die's edge, and after the mend. The commands
and the log lines are in ``tools/README.rst`` and
``tools/layout_excerpts.txt``.

.. list-table::
   :header-rows: 1

   * - Check of r16's route
     - Router's count
   * - as routed
     - 70 (33 end-of-line and 33 shorts on M5, 2 and 2 on M4)
   * - metal allowed up to the die's edge
     - 70, the same
   * - after the router's own mend
     - 70, the same; the mend itself reports none left

The router's mend and its check disagree on the same wires, and no setting
reaches the notch. The row stays in ``signoff/pending`` as the tool's, with
the sign-off's routing and DRC checks passing there.

The timing views
----------------

A view written with several corners loaded takes the slow corner's
clock-to-output at the fast corner, which hides hold misses at the chip's
top. The flow writes each view in a session of its own with one corner's
libraries, from constraints without ``set_driving_cell``. ``make
view-corners`` (new, in CI and ``make signoff``) now holds every
clock-to-output arc of the committed views faster at FF than at TT and at
TT than at SS. On the r16 views it passed for 84 output pins, FF at 0.51 to
0.57 of SS; with the slow view given as the fast one it failed, as it must.
This run's views are the same as the committed ones (the rebuilt check
passed).
