Runs
====

Each row is one run of the flow at full size. Slack is setup at SS unless
the row says otherwise; hold is at FF. Area is the standard-cell and macro
area over the L-shaped core. A record of each run that decided something
stands beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - 0209352
     - synthesis
     - +2 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 13,944 um2 with macros, 24,506 cells
     - `r01_first_synthesis.rst`_
   * - r02
     - 8a3c569
     - detailed placement
     - -35.4
     - -988
     - not timed (ideal clocks)
     - 1,656 tracks at a trial global route
     - not routed
     - 15,110 um2, 41.9% of the core
     - `r02_first_placement.rst`_
   * - r03
     - e949951
     - detailed placement
     - -28.3
     - -143
     - not timed (ideal clocks)
     - 194 tracks at a trial global route
     - not routed
     - 59.7% placed, 61.7% expected routed
     - `r03_recalibrated_floorplan.rst`_
   * - r04
     - 4a21976
     - final (GDS, views)
     - +8.6 (global-route parasitics)
     - 0
     - +10.4
     - 74
     - 2,371 router markers
     - 60.7% routed
     - `r04_first_route.rst`_
   * - r05
     - 19a0608
     - final (GDS, views)
     - +26.4 (timed without wires)
     - 0
     - -12.9 (timed without wires)
     - 24
     - 0 router markers
     - 60.2% routed
     - `r05_clean_route.rst`_
   * - r06
     - 19a0608
     - final (GDS, views)
     - +34.3
     - 0
     - +12.6
     - 24
     - 0 router markers
     - 60.6% routed
     - `r06_extracted_repair.rst`_
   * - r07
     - 19a0608
     - whole sign-off run
     - +43.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 24
     - 0
     - 60.6% routed
     - `r07_first_signoff.rst`_
   * - r08
     - a57dd4a
     - final (GDS, views)
     - +24.7 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 1
     - 0 router markers
     - 60.8% routed
     - `r08_macro_grid.rst`_
   * - r09
     - a57dd4a
     - whole sign-off run, SIGNOFF PASS
     - +24.7 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 1
     - 0
     - 60.8% routed
     - `r09_signoff_pass.rst`_
   * - r10
     - 3d850b8
     - whole sign-off run, FAIL (goals: drop 1.30% over the block's 1.3%)
     - +23.4 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 5
     - 70 router markers, all against the notch; sign-off routing and DRC
       pass
     - 62.0% routed, 534 rows
     - `r10_outline_and_notch_pins.rst`_
   * - r11
     - 3d850b8 with the level-1 macro grid
     - final, sign-off power, ir and slack
     - +16.0 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 5
     - 70, all against the notch
     - 62.2% routed
     - `r12_grid_and_scan_enable.rst`_
   * - r12
     - 20ea99f
     - whole sign-off run, then again with ``--record``
     - +23.8 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 6
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.1% routed
     - `r12_grid_and_scan_enable.rst`_
   * - r13
     - f991523
     - ``make signoff`` from a clean checkout, SIGNOFF PASS (release 1.0)
     - +23.8 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 6
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.1% routed
     - `r13_release_signoff.rst`_
   * - r14
     - 44f19a6 (release 1.0)
     - ``make signoff`` from a clean checkout of the release commit,
       SIGNOFF PASS with the lock
     - +23.8 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 6
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.1% routed
     - `r13_release_signoff.rst`_
   * - r15
     - cbe6035
     - final, trial (``build/r15``)
     - +22.6 (flow's extraction)
     - 0
     - +12.7 (flow's extraction)
     - 13
     - 70, all against the notch
     - 62.9% routed, over the target
     - `r16_register_file_gating.rst`_
   * - r16
     - fc206a0
     - final and whole sign-off (goals and record failed, power met)
     - +14.8 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 8
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.3% routed
     - `r16_register_file_gating.rst`_
   * - r17
     - 050c111 (release candidate)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
     - +14.8 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 8
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.3% routed
     - `r17_release_signoff.rst`_
   * - r18
     - bf0dd07 (release 1.1)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
     - +14.8 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 8
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.3% routed
     - `r17_release_signoff.rst`_
   * - r19
     - fa66feb (release 1.1 and documents)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       with the sign-off command 1.6d; the notch markers checked again
     - +14.8 (sign-off)
     - 0
     - +12.5 (sign-off)
     - 8
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.3% routed
     - `r19_release_recheck.rst`_
   * - r20
     - 374a577 (release 1.2)
     - the ECO on r16's routed database through the final stage and the
       hand-off; whole sign-off of the ECO, SIGNOFF PASS
     - +14.5 (sign-off)
     - 0
     - +12.5 (sign-off)
     - not reported (incremental)
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.4% routed
     - `r20_eco.rst`_
   * - r21
     - 6f3af77 (release 1.2 and its README)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       for release 1.1 and for the ECO
     - +14.5 (sign-off)
     - 0
     - +12.5 (sign-off)
     - not reported (incremental)
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.4% routed
     - `r21_release_signoff.rst`_
   * - r22
     - 40491e9 (release 1.3 ECO)
     - the ECO on r20's routed database through the final stage and the
       hand-off; whole sign-off of release 1.3 with --record, SIGNOFF PASS
     - +22.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - not reported (incremental)
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.5% routed (62.495%)
     - `r22_eco_spares.rst`_
   * - r23
     - 433ee7b (release 1.3)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       for releases 1.1, 1.2 and 1.3
     - +22.6 (sign-off)
     - 0
     - +12.5 (sign-off)
     - not reported (incremental)
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.5% routed (62.495%)
     - `r23_release_signoff.rst`_
   * - r24
     - eb58943 (release 1.3's sources)
     - release 1.3's netlist laid out afresh by the flow to the final stage,
       not signed off
     - +7.0 (flow extraction)
     - 0
     - +12.7
     - 4
     - 70, all against the notch
     - 62.0% routed (4,494 um2 of cells and taps)
     - `r24_fresh_layout_trial.rst`_
   * - r25
     - 81edc08 with its patch's first select
     - release 1.4's first netlist laid out afresh to the final stage, over
       the ceiling before spares, not carried on
     - +8.5 (flow extraction)
     - 0
     - +12.6
     - 2
     - 70, all against the notch
     - 62.5% routed before spares (4,626 um2)
     - `r25_release_1_4_first_layout.rst`_
   * - r26
     - 81edc08 (layout), 4b6f478 (configuration)
     - release 1.4 laid out afresh, spares placed, final stage and hand-off;
       whole sign-off with --record, SIGNOFF PASS
     - +31.7 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 7
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.37% routed with spares (4,595.4 um2)
     - `r26_release_1_4.rst`_
   * - r27
     - b0c73e1 (release 1.4)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       for releases 1.1, 1.2, 1.3 and 1.4
     - +31.7 (sign-off)
     - 0
     - +12.3 (sign-off)
     - 7
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.37% routed with spares
     - `r27_release_signoff.rst`_
   * - r28
     - 34d0eb3 (layout, configuration), 76c3893 (fault bench)
     - release 1.5 laid out afresh, spares placed, final stage and hand-off;
       whole sign-off (record missing, one new mutant survivor), then with
       --record, SIGNOFF PASS
     - +14.2 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 3
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.46% routed with spares (4,616.1 um2)
     - `r28_release_1_5.rst`_
   * - r29
     - 4505921 (release 1.5)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       for releases 1.1, 1.2, 1.3, 1.4 and 1.5
     - +14.2 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 3
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.46% routed with spares
     - `r29_release_signoff.rst`_
   * - r30
     - d885cb0 (patch, benches, configuration)
     - release 1.6 laid out afresh, spares placed, final stage and hand-off;
       whole sign-off (record missing), then with --record after the fault
       bench's last parts, SIGNOFF PASS
     - +16.0 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 1
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.46% routed with spares (4,618.3 um2)
     - `r30_release_1_6.rst`_
   * - r31
     - 95b387f (release 1.6)
     - ``make signoff`` from a clean checkout beside the lock, SIGNOFF PASS
       for releases 1.1, 1.2, 1.3, 1.4, 1.5 and 1.6
     - +16.0 (sign-off)
     - 0
     - +12.4 (sign-off)
     - 1
     - 70, all against the notch; sign-off routing and DRC pass
     - 62.46% routed with spares
     - `r31_release_signoff.rst`_

.. _r01_first_synthesis.rst: r01_first_synthesis.rst
.. _r02_first_placement.rst: r02_first_placement.rst
.. _r03_recalibrated_floorplan.rst: r03_recalibrated_floorplan.rst
.. _r04_first_route.rst: r04_first_route.rst
.. _r05_clean_route.rst: r05_clean_route.rst
.. _r06_extracted_repair.rst: r06_extracted_repair.rst
.. _r07_first_signoff.rst: r07_first_signoff.rst
.. _r08_macro_grid.rst: r08_macro_grid.rst
.. _r09_signoff_pass.rst: r09_signoff_pass.rst
.. _r10_outline_and_notch_pins.rst: r10_outline_and_notch_pins.rst
.. _r12_grid_and_scan_enable.rst: r12_grid_and_scan_enable.rst
.. _r13_release_signoff.rst: r13_release_signoff.rst
.. _r16_register_file_gating.rst: r16_register_file_gating.rst
.. _r17_release_signoff.rst: r17_release_signoff.rst
.. _r19_release_recheck.rst: r19_release_recheck.rst
.. _r20_eco.rst: r20_eco.rst
.. _r21_release_signoff.rst: r21_release_signoff.rst
.. _r22_eco_spares.rst: r22_eco_spares.rst
.. _r23_release_signoff.rst: r23_release_signoff.rst
.. _r24_fresh_layout_trial.rst: r24_fresh_layout_trial.rst
.. _r25_release_1_4_first_layout.rst: r25_release_1_4_first_layout.rst
.. _r26_release_1_4.rst: r26_release_1_4.rst
.. _r27_release_signoff.rst: r27_release_signoff.rst
.. _r28_release_1_5.rst: r28_release_1_5.rst
.. _r29_release_signoff.rst: r29_release_signoff.rst
.. _r30_release_1_6.rst: r30_release_1_6.rst
.. _r31_release_signoff.rst: r31_release_signoff.rst
