r25: release 1.4, first fresh layout over the ceiling
=====================================================

The first patch of release 1.4 was synthesized and laid out by
``make rel14-base``. In it the table stage loaded a new entry's Flast
through a select of ``(write_cut & ~incoming_hit) ? insert_rank : finish``.
``incoming_hit`` comes from ``finish_write``, the end of the admission test,
so the select waited for the finish stage's slowest signal.

Synthesis met the clock with 2 ps to spare, and the rank unit's finish path
was now the second worst of its report (release 1.3's report of the twelve
worst paths holds no rank-unit path)::

    [FLOW-040] 25282 cells, 4107 of them registers, area 14083.1
    Path from u_rank.m2_increment[1]$_DFFE_PP_/QN to u_rank.table_flast_q[1][16]$_DFFE_PP_/D ... slack 2.938

After global routing the flow's repair found 148 endpoints short of setup,
inserted 184 buffers, removed 114 and resized 12,339 cells, and the routed
layout came to 4,626 um2 of cells and taps, 62.5% before any spare, where
release 1.3's RTL gave 62.0% (run r24). The spares would have taken it to
about 62.58%, over the ceiling, so this layout was not carried on.

Fix
---

A write-back that an enqueue read cuts has no later enqueue of its flow in
flight, so no Flast of that flow can finish in the same cycle, and the
select can leave ``incoming_hit`` out: ``write_cut ? insert_rank :
finish``, with ``write_cut`` from registers and the enqueue port alone.
The run that followed is r26.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25 (this run)
     - r26
   * - Synthesis area (with macros)
     - 14,083.1 um2
     - 14,077.3 um2
   * - Rank unit path to ``table_flast_q`` in synthesis
     - +2.9 ps, second worst
     - not among the twelve worst
   * - Setup repair after global routing
     - 148 endpoints, 184 buffers in, 114 out, 12,339 resized
     - none needed
   * - Cells and taps, routed, before spares
     - 4,626 um2 (62.5%)
     - 4,575.1 um2 (62.3%)
   * - Setup, worst, SS (flow extraction)
     - +8.5 ps
     - +22.8 ps

The figures of r25 are from its logs as the run left them; its database
was overwritten by r26 in the same folder.
