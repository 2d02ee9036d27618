r15 and r16: register-file clock gating
=======================================

Release 1.0 drew 374.9 mW on the sustained workload (r13), 355 mW of it in
the 44 register files, whose Liberty charges each clock edge on each of
their two clock pins whatever the enables are. Release 1.1 gates the clocks
of the level-3 banks (8 gates, one a bank and port) and of the flow-table
macros (32 gates, one a macro and port), all ICGx5 with ``scan_en`` as test
enable, and the scrub rewrites only tags more than 2^16 behind V. Levels 1
and 2 stay ungated. The layout places each gate beside the macro pin it
drives, or at the middle of a level-3 bank's four pins, and the tree
builder counts the gate's delay when it balances.

Both runs went from a fresh floorplan on eight threads in their own build
folders (``make final FLOW_BUILD=build/r15``, then ``build/r16``).

r15: the first trial
--------------------

After the tree, each gated macro pin was compared with the launching and
capturing registers of its worst paths (the stage clock report, one corner
a session):

::

    figure slow_gated_offset_min_ps     -4.7
    figure slow_gated_offset_max_ps     15.2
    figure fast_gated_offset_min_ps     -8.3
    figure fast_gated_offset_max_ps     7.9
    gated u_tree.u_level3.g_bank\[0\].g_ram\[0\].u_ram.g_128x64.u_macro rclk  237.9 wclk  238.0
      max into: clock  229.9 slack  118.3  max from: clock  230.7 slack   42.4 ...

So the gates' clock pins are reached early by the gate's delay and the
macros stay within the tree's own skew of their registers at both corners.
Setup was +4.0 ps and hold +5.8 ps over the whole design after the tree,
and the route ended at +22.6 ps and +12.7 ps on the flow's extraction.

Routed utilization came out at 62.9%, over the 62 +/- 0.5% target. The
netlist had 26,682 cells against 24,860 at 1.0, and the difference was
almost all in the scrub's new compare: the test "2^16 to 3 x 2^16 behind V"
took the low 16 bits of each of the 32 differences, where the old live test
needed only the borrow into bit 16. We changed the bound at 2^16 from "at
least" to "more than", which the top two bits of the distance ahead tell
alone (01 or 10). The specification's bound still holds, since an unwritten
tag then lies at most 2^16 behind V and V may move 2^17 before the next
visit. Synthesis then gave 24,994 cells.

r16: the layout of release 1.1
------------------------------

Commit fc206a0, whose RTL and flow equal those of 1eba7cc. After the tree
the gated pins lay -4.9 to +12.8 ps from their registers at SS and -15.8 to
+10.0 ps at FF. The whole sign-off on this layout (``signoff run signoff/batik_pifo.toml -D
layout=build/r16/results/final``) passed every check but two: the goals,
which asked to remove the power row from the pending list because the goal
was met, and the record, whose power and wire length differ from the
recorded 1.0 run.

::

    PASS  slack        42 of 42 items passed, 83 s
    PASS  electrical   13 of 13 items passed, 81 s
    PASS  clocks       16 of 16 items passed, 294 s
    PASS  power        4 of 4 items passed, 195 s
    PASS  ir           2 of 2 items passed, 258 s
    PASS  mutants      2 of 2 items passed, 278 s
    FAIL  goals        6 of 7 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row batik_pifo:goals:power_mw: remove the row
    FAIL  record       16 of 18 items passed, 0 s
            fail power_mw: 231.81, recorded as 374.93 (within 7.5)
    figures: ... synth_cells=24950 ... cell_area_um2=4392.4 wire_length_um=3.4339e+05 power_mw=231.81
      period_ns=0.909 setup_slack_ns=0.014755 hold_slack_ns=0.012457 ...

Power by group, summed from the sign-off's ``power/instances.tsv`` by
``scripts/power_groups.py``, in mW at the typical corner on the workload:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 (r12, as r13)
     - 1.1 (r16)
   * - flow table, 16 macros
     - 98.0
     - 30.6
   * - level 3, 16 macros
     - 96.9
     - 22.9
   * - level 1, 7 macros
     - 42.3
     - 42.3
   * - level 2, 5 macros
     - 30.3
     - 30.3
   * - flops
     - 6.6
     - 6.5
   * - clock buffers and gates
     - 4.0
     - 3.5
   * - other logic
     - 9.0
     - 7.8
   * - macro charge, 2.0 mW each
     - 88.0
     - 88.0
   * - total
     - 374.9
     - 231.8

Other figures, before and after:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (r12, r13)
     - 1.1 (r16)
   * - static drop, worst rail
     - 6.45 mV (0.92%)
     - 6.09 mV (0.87%)
   * - setup at SS, sign-off
     - +23.8 ps
     - +14.8 ps
   * - hold at FF, sign-off
     - +12.1 ps
     - +12.5 ps
   * - root node update loop
     - +23.8 ps
     - +29.9 ps
   * - level node update and forward
     - +29.1 ps
     - +25.9 ps
   * - extract refill chain
     - +60.5 ps
     - +55.4 ps
   * - routed utilization
     - 62.1%
     - 62.3%
   * - global-route overflow
     - 6
     - 8
   * - router markers
     - 70, all against the notch
     - 70, all against the notch

The worst setup path is now the scrub's compare, from a flow-table macro's
read data to ``u_rank.write_flast_enable[25]``, at +14.8 ps. Its launching
macro pin is clocked 39.6 ps after the capturing register in the flow's own
report, with the derates. The loops come from ``scripts/loop_slack.py`` on
this run's SS table.

.. image:: r16_routed.png
   :width: 480

Not checked here: the committed views were not yet rebuilt from this
layout, so the sign-off's rebuilt check compared older copies with each
other. The register files' power and drop rest on their typical-only
Liberty and the specified charge, and are estimates.
