r17 and r18: release 1.1 sign-off from a clean checkout
=======================================================

``make signoff`` ran on a fresh clone of commit 050c111 beside the lock,
with ``build/`` empty. It rebuilt synthesis, the layout to the final stage,
the hand-off views and the cell report, ran the whole sign-off in both
modes and then our own scripts, and ended with exit status 0 after 8
minutes 13 seconds on eight threads. The final DEF equals that of r16, so
the layout picture of r16 is this layout's.

.. image:: r16_routed.png
   :width: 480

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  slack        42 of 42 items passed, 84 s
    PASS  power        4 of 4 items passed, 217 s
    PASS  ir           2 of 2 items passed, 296 s
    PASS  mutants      2 of 2 items passed, 308 s
    PASS  drc          3 of 3 items passed, 319 s
    PASS  clocks       16 of 16 items passed, 324 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_ops_per_kcycle=1000 bench_extract_latency_cycles=4 bench_cycles=25740 synth_cells=24950
      die_area_um2=31182 core_area_um2=30408 cell_area_um2=4392.4 wire_length_um=3.4339e+05 power_mw=231.81
      period_ns=0.909 setup_slack_ns=0.014755 hold_slack_ns=0.012457 ...
    SIGNOFF PASS batik_pifo: 30 passed; not applicable: frozen, antenna, levels, faults

Worst paths by mode and corner, from the sign-off's slack items:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, SS
     - +14.8 ps, flow-table read data to ``u_rank.write_flast_enable[25]``
     - +30.7 ps, ``u_tree.u_level2.refilled_side_slot[28]`` to
       ``refilled_used[6]/SI``
   * - func, TT
     - +201.7 ps, the same scrub path
     - +19.1 ps, ``u_tree.u_root.root_side_slot[12]`` to
       ``root_slot[47]/SI``
   * - func, FF
     - +290.7 ps, a level-1 macro's read data to
       ``u_tree.u_level1.result_slot[169]``
     - +12.5 ps, ``u_tree.u_root.root_count[63]`` to ``root_count[42]/SI``
   * - shift, SS, TT, FF
     - +393.7, +557.0, +644.9 ps, ``core_rst_n`` to
       ``u_enqueue.enq_ready_q``
     - as in func

Our own scripts, as ``make signoff`` printed them:

::

    root node update                              29.9
    level node update and forward                 25.9
    extract refill chain into the result          55.4
    worst of all 12488 endpoints                  14.8  u_rank.write_flast_enable[25]$_SDFF_PP1_/D
    layout (.../final.def): EQUIVALENT (exit 0) ... in 5 s
    synthesis (build/synth/batik_pifo.v): EQUIVALENT (exit 0) ... in 5 s
    unwritten: 128 of 128 rows ranked V + inc, drain 261 cycles
    misread: 240 probes in 120 rows misread (Flast + inc), 8 rows ranked V + inc, 2 long flows waited
    PASS utilization: 62.3% of the L-shaped core ... target 62.0 +/- 0.5
    PASS: every instance is approved, SLVT share 20.08% of the netlist cells, 13.40% of the standard cells

Each own check also failed first on its planted fault, as it must (the
scan chain cut, the stuck register, the unknown reset, the old scrub rule,
the barred cells and the hold-only loop table).

CI (``.ci/run`` on a clean clone of the same commit with an empty
``HOME``) passed in 10 minutes 10 seconds, alongside this run.

Open: the router's own count still gives 70 markers, all against the notch
(``signoff/pending``); the register files' timing, power and drop rest on
their typical-only views and are estimates; DRC ran on 66 of 330 windows.

Again on the release commit (r18)
---------------------------------

After r17 the scrub bench gained its bounds run and ``make scrub-bench``
its off-by-one faults, and ``make gated-reads`` was added (commit ae8bb9c).
No file that the layout reads changed. ``make signoff`` ran again on a
fresh clone of bf0dd07 beside the lock, with ``build/`` empty, and ended
with exit status 0 after 10 minutes 23 seconds, with CI's run on another
clone of the same commit beside it (passed, 12 minutes 13 seconds). The
final DEF again equals r16's, and every figure equals r17's::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  power        4 of 4 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 359 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): rtl/pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 ...
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS batik_pifo: 30 passed; not applicable: frozen, antenna, levels, faults

    bounds: 120 of 128 kept probes misread (Flast + inc), 0 of 128 written probes misread, 8 rows ranked V + inc, drain 397 cycles
    bounds: 8 edge probes 196608 behind ranked V + inc, 7 of them in rows the move did not visit
    workload: BENCH PASS with the register-file gates open
    ...
    reset_release: BENCH PASS with the register-file gates open

The mutants check drew the level-2 slot-7 compare again, which the
specification's Verification section explains; r17's draw had set it
aside and caught all 30.
