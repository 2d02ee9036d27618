r30: release 1.6, the two mends laid out afresh with spare cells
================================================================

Release 1.6 mends two faults of release 1.5 in the rank unit (*Batik-PIFO
design review*, rows Y1 and Y2). The five patches are applied to a copy of
the frozen sources and synthesized by the same script (``make
rel16-synth``, about two minutes). The flow of release 1.1 lays the netlist
out in ``build/rel16/base`` (``make rel16-base``, about seven minutes on
eight threads), and ``eco/eco.tcl`` with ``eco/spares.tcl`` places the
spare clusters and the opposite revision ties on that routed database with
an empty edit list (``make rel16-route``), followed by the final stage,
views and hand-off.

.. image:: r30_release_1_6.png
   :width: 480

White rings mark the 18 clusters (at their tie cells) and the four opposite
revision ties beside the metal-revision ties of the register block.

What changed
------------

- RTL: no pass end waits for a carried Flast, and a carrier writes a carried
  Flast that no longer reads as live as V. An enqueue read that meets a
  scrub write of its bank and word closes that bank's write as it closes a
  write-back, takes its own half's scrub value and carries the other half's,
  except where an enqueue of that flow is in flight or an entry already
  carries its Flast. The write registers' three half flags give way to a
  select of the write's half enables by the enqueue's bank, and the
  carried-Flast match leaves out the table stage's second entry, which is
  empty whenever an enqueue reads. REVISION reads 0x0000_0160.
- Synthesis: 25,041 cells, 4,204 registers, 14,084.0 um2 (release 1.5:
  25,095, 4,207, 14,083.0). The first form of the mend, with the second
  entry still matched, gave 25,400 cells and 14,096.8 um2, about 13.8 um2
  more than the 11.2 um2 left below the routed ceiling could take, and was
  not laid out.
- Layout: a fresh layout with release 1.5's outline, rows, pins and
  register-file places, which the sign-off's frozen check holds against
  release 1.5's final DEF (ports, pins, pin order, outline). After global
  routing the repair found 61 endpoints with setup violations and inserted
  539 hold buffers. Global routing ended with 1 track of overflow, at
  (129, 79) um.
- Spares: the greedy cover took 12 clusters and the top-up 6 more (enqueue,
  arbiter, refill, dequeue, core access, crossings), 18 clusters of 198
  cells and 4 opposite ties, 20.3 um2. Clusters by unit: enqueue 1,
  arbiter 1, level 1 2, level 2 3, level 3 2, refill 1, dequeue 1, rank 4,
  core access 1, register block 1, crossings 1. The worst reach is 37.0 um
  (``clkbuf_0__06923_`` to ``spare_rank_8_tielo``). The spare flops hang
  on leaves with room, the fullest at 30 sinks against 35.
- Scan: 17 chains of 256 to 257 and 89 flops, stitched afresh; the 9 spare
  flops stand off them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (r28)
     - Release 1.6 (r30)
   * - Setup, worst, SS (sign-off)
     - +14.2 ps
     - +16.0 ps
   * - Hold, worst, FF (sign-off)
     - +12.4 ps
     - +12.4 ps
   * - Root node update loop
     - +25.9 ps
     - +41.1 ps
   * - Level node update and forward loop
     - +22.4 ps
     - +33.4 ps
   * - Extract refill chain
     - +52.3 ps
     - +58.6 ps
   * - Utilization, routed
     - 62.46% (4,616.1 um2, of which spares 22.5)
     - 62.46% (4,618.3 um2, of which spares 20.3)
   * - Cells and taps before the spares
     - 4,593.7 um2
     - 4,598.0 um2
   * - Cells in the netlist, routed
     - 31,978
     - 31,865
   * - Power on the workload
     - 232.11 mW
     - 232.28 mW
   * - Static drop
     - 6.4 mV (0.92%)
     - 6.1 mV (0.88%)
   * - SLVT share of netlist cells
     - 17.2%
     - 18.7%
   * - Global-route overflow
     - 3 tracks
     - 1 track
   * - Router markers
     - 70, at the notch pins
     - 70, at the notch pins

The worst path of all still runs from a flow-table bank's read data
through the scrub's far compare into the write enables' compare copy
(``u_rank.u_table.g_bank[6]`` ``rdata_out[33]`` to
``u_rank.pending_enable[6]``, +16.0 ps). The mends leave that path's logic
as it was. The routed layout keeps 8.9 um2 below the ceiling of 62.5%.

Benches
-------

``make rel16-bench`` runs the two new fault runs on release 1.5's RTL,
where each must fail, then every fault and reset-skew run on release 1.6's
with ``+partner_wait=0``, the revision bench (``+revision=00000160``), the
overrun bench with ``+hold +sticky``, sixteen faults planted in the rank
unit, each of which must fail its run, and the monitor's unit bench
(46 s in all):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Release 1.6
   * - ``partner_hold``
     - LATE 1 after each stream; 95 of 96 idle flows and 96 of 97 packets
       ranked from their old tags
     - pass, LATE 0, every packet V + inc
   * - ``scrub_bursts``
     - 302 cycles lost in 400 bursts and 18 in 32 patterns, every rank
       right
     - pass, every burst and pattern on time, every rank right, 16 closed
       rows with V past the bound within 83 cycles
   * - every other fault and reset-skew run
     - pass (release 1.5's own runs)
     - pass
   * - monitor unit bench (``+define+MONITOR_MARKS_ONLY``)
     - not run (release 1.5's monitor holds word 127 for carried Flasts)
     - pass, 202,362 cycles, 1,098 pass ends, 58 events; fails on copies
       whose flags do not move or that hold word 127 whatever the marks

The planted faults (``tests/cases/rank_*.sed``) drop each of the closed
write's filters or move them to another stage, swap the carried-Flast and
scrub-value selects, close the whole row, leave scrub writes unclosed,
take the wrong half, and write a carried Flast without the live test or
always as V. ``scrub_bursts`` kills fifteen and ``partner_hold`` the
carried Flast written without the live test. Before the patterns and the
closed rows were added to ``scrub_bursts``, eight of them survived every
run.

Checks
------

One whole run of ``signoff/batik_pifo_rel16.toml`` before the patterns
and closed rows were added to ``scrub_bursts`` passed every check but the
record, which had no rows yet (setup +16.0 ps, hold +12.4 ps, 232.28 mW,
mutants 96.7% with only the known level-2 survivor). The whole run with
``--record`` on the sources of commit d885cb0 wrote release 1.6's rows of
``runs/signoff.csv`` (14 min 39 s):

::

    PASS  rebuilt      5 of 5 items passed, 2 s
    PASS  equiv        6 of 6 items passed, 204 s
    PASS  slack        42 of 42 items passed, 256 s
    PASS  frozen       4 of 4 items passed, 265 s
    PASS  bench        15 of 15 items passed, 268 s
    PASS  ir           2 of 2 items passed, 680 s
    PASS  drc          3 of 3 items passed, 731 s
            note: the deck ran on 66 of the die's 330 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 771 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 6 (all): ...pifo_pkg.sv:36: u_tree.u_level2.u_refilled_sort.in_slot[246] stuck at 1 in 'a - b'
            note: control: 85.0% by the design's own bench alone, which is what binds at a release
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS batik_pifo_rel16: 30 passed; not applicable: antenna, levels, faults, record
    figures (report.json): power_mw=232.28 setup_slack_ns=0.015981 hold_slack_ns=0.012382 ir_drop_pct=0.877
      mutants_percent=96.7 control_mutants_percent=100.0 lines_percent=99.2 branches_percent=99.1

``make rel16-checks`` passed on the same layout: the floorplan check of
the placed and routed design with the spares (utilization 62.5% as the
script rounds it), the router markers (70, all at the notch), equivalence
of the layout's and the synthesis netlists to the patched RTL, the scan
shift, the four-state reset check, the cell report (no cell off the list,
SLVT 18.68% of the netlist's cells) and the planted spare faults. ``make
loop-slack`` on the run's table:

::

    root node update                              41.1
    level node update and forward                 33.4
    extract refill chain into the result          58.6
    worst of all 12751 endpoints                  16.0  u_rank.pending_enable[6]$_SDFF_PP1_/D <- u_rank.u_table.g_bank[6].u_ram.g_128x64.u_macro/rdata_out[33]

Not run here: the whole ``make signoff`` of all six releases from a clean
checkout, which is the release run.
