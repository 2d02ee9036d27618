r13: release sign-off from a clean checkout
===========================================

``make signoff`` ran on a fresh clone of commit f991523 with ``build/``
empty. It rebuilt synthesis, the layout to the final stage, the hand-off
views and the cell report, ran the whole sign-off in both modes and then
our own scripts, and ended with exit status 0 after 8 minutes 40 seconds on
eight threads. Every stage's DEF equals that of r12, so the layout picture
of r12 is this layout's.

.. image:: r12_routed.png
   :width: 480

The clone stood in a folder with no lock beside it, so the lock check had
nothing to compare (N/A). ``signoff lock`` passes in the working tree, and
the whole runs of r12 passed it.

Sign-off
--------

::

    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 81 s
    PASS  routing      6 of 6 items passed, 217 s
    PASS  ir           2 of 2 items passed, 287 s
    PASS  drc          3 of 3 items passed, 291 s
    PASS  mutants      2 of 2 items passed, 324 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ops_per_kcycle=1000 bench_extract_latency_cycles=4 bench_cycles=25740 synth_cells=24860 die_area_um2=31182 core_area_um2=30408 cell_area_um2=4337 wire_length_um=3.3604e+05 power_mw=374.93 period_ns=0.909 setup_slack_ns=0.023804 hold_slack_ns=0.012071 timed_endpoints=25021 exceptions=18 excepted_endpoints=252 max_delays_ns=0.9
    SIGNOFF PASS batik_pifo: 29 passed; not applicable: lock, frozen, antenna, levels, faults

Worst paths by mode and corner, from the sign-off's own slack tables:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +23.8 ps, ``u_tree.u_root.root_count[21]`` to ``root_count[9]``
     - +29.5 ps, ``u_tree.u_level1.op_source[2]`` to
       ``result_count[31]/SI``
   * - func, TT
     - +205.9 ps, a level-3 macro's read data to
       ``u_tree.u_level3.result_entry[198]``
     - +19.1 ps, ``u_tree.u_level1.op_source[0]`` to ``op_empty/SI``
   * - func, FF
     - +294.6 ps, a level-1 macro's read data to
       ``u_tree.u_level1.result_slot[216]``
     - +12.1 ps, ``u_tree.u_level1.op_source[0]`` to ``op_empty/SI``
   * - shift, SS
     - +153.4 ps, ``core_rst_n`` to ``enq_ready``
     - +29.5 ps, as in func
   * - shift, TT
     - +243.6 ps, ``core_rst_n`` to ``enq_ready``
     - +19.1 ps, as in func
   * - shift, FF
     - +294.6 ps, ``core_rst_n`` to ``enq_ready``
     - +12.1 ps, as in func

Critical loops at SS (``make loop-slack``)::

    root node update                              23.8  u_tree.u_root.root_count[9]$_SDFFE_PP0P_/D <- u_tree.u_root.root_count[21]$_SDFFE_PP0P_/QN
    level node update and forward                 29.1  u_tree.u_level3.result_entry[168]$_DFF_P_/D <- u_tree.u_level3.g_bank[2].g_ram[2].u_ram.g_128x64.u_macro/rdata_out[36]
    extract refill chain into the result          60.5  u_dequeue.result_rank[11]$_SDFF_PP0_/D <- u_tree.u_level2.refilled_slot[15]$_DFF_P_/QN

Our own scripts
---------------

Each first failed on its planted fault, then passed on the layout::

    FLOORPLAN CHECK PASS (placed)
    PASS utilization: 62.1% of the L-shaped core (4516 um2 of cells and taps, 10874 of macros, core 24802), target 62.0 +/- 0.5
    markers 70: 70 against the notch on 35 pins, 0 others
    ROUTER MARKERS PASS
    POWER GRID PASS
    layout: EQUIVALENT (exit 0); synthesis: EQUIVALENT (exit 0); stuck register: NOT-EQUIVALENT (exit 1)
    SCAN PASS: 17 chains, longest 249, 514 bits each
    RTL: XCHECK PASS; netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 24.49% of the netlist cells, 15.92% of the standard cells

The README's figures against this run
-------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - r13
   * - Operations per 1,000 cycles, extract latency
     - 1,000, 4
     - 1,000, 4
   * - Setup at SS / hold at FF
     - +23.8 / +12.1 ps
     - +23.8 / +12.1 ps
   * - Drop VDD / VSS
     - 5.9 / 6.5 mV (0.92%)
     - 5.92 / 6.45 mV (0.921%)
   * - Power
     - 374.9 mW
     - 374.93 mW
   * - Utilization routed
     - 62.1%
     - 62.1%
   * - Die area
     - 31,182 um2
     - 31,182 um2
   * - SLVT, cells off the list
     - 24.5% (15.9% of all), none
     - 24.49% (15.92% of all), none
   * - Router markers; sign-off routing, DRC, LVS
     - 70 against the notch; pass
     - 70 against the notch, 0 others; pass

Not checked in this run: the DRC deck ran on 66 of the die's 330 windows,
and 80,764 markers in 21 rules that stock blocks also break are not judged.
The register files are black boxes with typical-only timing, so paths,
power and drop through them are estimates. One set of RC rules serves every
corner. The mutants check caught 28 of 30 (93.3%, bar 85%) and proved two
others equivalent. Its two survivors are the slot-7 side-entry compare of
the level-2 refilled sort, whose proof did not end within the check's time
limit in this run, and the inverted clock pin at the core access's
read-data clock gate, both explained in the specification's Verification
section.

Again on the release commit (r14)
---------------------------------

``make signoff`` ran once more on a fresh clone at commit 44f19a6, release
1.0 (which adds only this record's first part and the README's
release section to f991523), this time beside the lock, with ``build/``
empty. It ended with exit status 0 after 8 minutes 45 seconds::

    PASS  lock         2 of 2 items passed, 0 s
    figures: bench_ops_per_kcycle=1000 bench_extract_latency_cycles=4 bench_cycles=25740 synth_cells=24860 die_area_um2=31182 core_area_um2=30408 cell_area_um2=4337 wire_length_um=3.3604e+05 power_mw=374.93 period_ns=0.909 setup_slack_ns=0.023804 hold_slack_ns=0.012071 timed_endpoints=25021 exceptions=18 excepted_endpoints=252 max_delays_ns=0.9
    SIGNOFF PASS batik_pifo: 30 passed; not applicable: frozen, antenna, levels, faults

Its final DEF equals r12's and r13's, its figures equal r13's, and every one
of our own scripts passed as in r13.

