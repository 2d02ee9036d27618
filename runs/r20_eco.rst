r20: release 1.2, the scrub overrun flag as an ECO on the 1.1 routed database
=============================================================================

Release 1.2 adds SCRUB_STATUS.LATE (*Batik-PIFO specification*, section Scrub
overrun) to the routed database of release 1.1 without placing or routing
the block again. The patch (``eco/release_1_2.patch``) adds the monitor
``u_rank.u_monitor`` and changes the rank unit, the core access and the
register block. The patched RTL keeps the 1.1 next state of every register
that the change reaches as a named net, so ``scripts/eco_cones.py`` takes
from the resynthesized netlist only the cones of the 29 new registers and
the edits at the inputs of 24 frozen ones. ``eco/eco.tcl`` then works on
the 1.1 final database (``make eco-route``): it takes the fill out, creates
the new cells, locks every start cell while it legalizes, clocks and stitches
the new registers, routes the touched nets incrementally, repairs hold on
the edited paths, routes again and fills. The final stage, the views and the
hand-off follow as for release 1.1 (``make eco-final``, ``make eco-handoff``).
The whole ECO, from the patched RTL to the hand-off, takes under two
minutes on eight threads.

.. image:: r20_eco_cells.png
   :width: 480

The red rings mark the 244 cells that the ECO added. The monitor's cells sit
beside the rank unit's stage registers, west of the level-1 column. The
rings spread over the die are scan buffers at the far end of long chain
links, and the column near the west edge holds the core access's and the
register block's edits.

What changed
------------

- Added: 29 scan flops (27 on ``core_clk``, 2 on ``fabric_clk``), 174 logic
  cells copied from the patched netlist, 32 scan buffers and 9 hold buffers.
  Removed, moved or resized: none. 384 fill and decap cells were taken out
  and 247 placed again around the new cells.
- Rerouted: 493 nets, as the sign-off's frozen check counts them.
- New registers take the names that synthesis gives them, so equivalence
  pairs them. Nine frozen registers keep their 1.1 names where the patched
  netlist gives another kind suffix (``read_data[15]$_DFF_P_`` for the
  frozen ``$_SDFF_PP0_``).
- ``target[2]`` is clocked from the net of the core access's copy gate and
  ``request_target[2]`` from that of the register block's payload gate
  (item E3 in *Batik-PIFO design review*). The other new flops take the
  nearest leaf of their tree that holds no more sinks than the fullest leaf
  of release 1.1 (43 clock and 24 scan-enable sinks).
- Each new core flop joined a chain that was then among the shortest, at the
  link that adds the least wire (item E2). A chain is a stripe of the die,
  so many links lie far from the monitor. A link of more than 20 um gets a
  scan buffer beside the register at its far end, so that no long scan wire
  hangs on a functional output. A first trial without them put 77 um of
  wire on ``u_tree.u_root.root_slot[152]``'s output and a root path missed
  setup by 18 ps.
- Hold: the edited route had 0.9 ps of hold on a new scan link at FF
  (``record[2][1]`` to ``operand_flow[4]/SI``). The ECO repairs hold under
  5 ps, which no hold path of release 1.1 reaches (12.5 ps at sign-off), and
  so added 9 buffers on new paths only.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r16, r19)
     - Release 1.2 (r20)
   * - Setup, worst, SS
     - +14.8 ps
     - +14.5 ps
   * - Hold, worst, FF
     - +12.5 ps
     - +12.5 ps
   * - Root node update loop
     - +29.9 ps
     - +29.9 ps
   * - Level node update and forward loop
     - +25.9 ps
     - +25.9 ps
   * - Extract refill chain
     - +55.4 ps
     - +55.4 ps
   * - Utilization, routed
     - 62.3% (4,571 um2 of cells and taps)
     - 62.4% (4,599 um2)
   * - Power on the workload
     - 231.8 mW
     - 231.9 mW
   * - Static drop
     - 6.1 mV (0.87%)
     - 6.1 mV (0.87%)
   * - SLVT share of netlist cells
     - 20.1%
     - 19.9%
   * - Core chains, fabric chain
     - 248 to 249, 87
     - 250 to 251, 89
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins
   * - Global-route overflow
     - 8 tracks
     - not reported (incremental)

The worst path stays the scrub's compare into
``u_rank.write_flast_enable[25]``. No ECO cell is on it: its register-file
output net kept its 51 um of wire and its loads, and gained 0.37 fF of
coupling to an ECO wire routed beside it, which costs 0.2 ps. The hold on
word 127 acts on ``scrub_data_q`` and comes from registers alone (item E8).

Checks
------

The ECO's sign-off configuration (``signoff/batik_pifo_eco.toml``) holds the
same locked limits, the patched design, the ECO's layout and a ``[frozen]``
table on the 1.1 final DEF that keeps ports, pins, pin order, outline,
placement and the clock tree. Its excepted names are the new registers, as
new sinks of the tree. Its whole run below was made with ``--record``, which
wrote the ECO's rows of ``runs/signoff.csv``. ``make eco-checks`` runs our
own scripts on the ECO's layout. Of the 30 drawn mutants, 27 were caught
and 2 proved equivalent, and the rank-bit mutant of the level-2 refilled
sort's slot 7 survived, as in r18 (*Batik-PIFO specification*, section
Verification). All 20 control mutants were caught or proved equivalent.
Three of the catches, all in the new logic, come from the overrun bench,
which does not count at a release; the design's own bench alone gives 93.3%
and 90.0%, within the bars of 26 of 30 and 14 of 20.

::

    PASS  frozen       7 of 7 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 76 s
    PASS  slack        42 of 42 items passed, 82 s
    PASS  rtl          6 of 6 items passed, 104 s
    PASS  gatesim      22 of 22 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 324 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS batik_pifo_eco: 30 passed; not applicable: antenna, levels, faults, record
    figures (report.json): cells_added=244 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=493
      power_mw=231.89 setup_slack_ns=0.014524 hold_slack_ns=0.012457 ir_drop_pct=0.870

    PASS scan balance: core chains of 250 to 251 flops, fabric chain of 89
    FLOORPLAN CHECK PASS
    ROUTER MARKERS PASS
    layout (build/eco/flow/results/final.def): EQUIVALENT (exit 0) ... in 4 s
    SCAN PASS: 17 chains, longest 251, 518 bits each
    netlist: XCHECK PASS
    PASS: every instance is approved, SLVT share 19.93% of the netlist cells

Failed or unchecked
-------------------

- Our equivalence job with the patched synthesis's hints found no relation
  between the registers and stopped undecided after 369 s. The ECO's job
  runs without the hints and proves the layout netlist equal to the patched
  RTL (``tools/README.rst``).
- A first run of the ECO's own checks went through the 1.1 flow's targets,
  which rebuilt the flow into the ECO's folder and overwrote its results.
  The ECO's checks now read its files directly.
- The global-route overflow of the ECO's incremental routes is not
  reported.
- The monitor's hand-planted faults that the overrun bench does not catch
  are listed in *Batik-PIFO specification*, section Verification.
