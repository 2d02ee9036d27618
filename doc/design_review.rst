========================
Batik-PIFO design review
========================

The plan of the block was reviewed before any design work, by working
concrete cases through it against the requirements alone. Rows R1 to R10 come
from the first review and S1 to S4 from a second pass over the fixed plan.
Rows F1 to F3 are faults found after the plan, while the RTL and the
testbench were brought up, and F4 to F8 come from a review of the design as
built, done the same way. Rows P1 to P3 come from the review of the
register-file clock gating of release 1.1, which was given the requirements,
the plan and the design as built at release 1.0. Rows E1 to E10 belong to
release 1.2, V1 to V11 to release 1.3 and W1 to W9 to release 1.4, each in
a table of its own below.
V1 to V6 come from a review of the plan of release 1.3, which was given the
requirements, that plan, and the documents, RTL, ECO script and run records
of release 1.2. Every row is a fault shown with a failing case.
The fixes are in *Batik-PIFO specification* and *Batik-PIFO interface*. High
severity means a wrong order, a lost entry, a deadlock or a missed target,
and medium a fault confined to resets, races or sizing. F3 was a fault of the
testbench alone and has no severity. A later change of the architecture gets
the same review and adds rows here.

The runs named below are the testbench's ``+test=`` runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Flows A, B, A with increments 150, 100 and 6. The second A reads the
       table before the first A writes back, and only the previous enqueue
       is forwarded, so it is stamped 6, leaves first and the flow's charge
       of 150 is lost.
     - high
     - Every rank-unit stage that holds a flow takes the Flast that the
       finish stage writes.
     - ``interleave`` (A, B, A and A, B, C, A exactly, and A, k others, A for
       k = 0 to 7)
   * - R2
     - A flow idle while V moves more than 2^17 has a tag that looks ahead of
       V. Its request waits, the tree drains, V stops and the enqueue port
       blocks for good. Tags kept over a core reset, random SRAM contents and
       one oversized increment do the same.
     - high
     - Table sweep after core reset, scrub of stale tags in free table
       cycles, admission from V when the tree and path are empty, increment
       clamped at 65,535.
     - ``stale_tag``, ``core_reset``, ``rank_window``
   * - R3
     - V = 0, the tree holds 100,000 and an entry stamped 50 is on its way.
       The extract takes 100,000, V follows, and the next entry is stamped
       131,200. It lies 2^17 or more from the one in flight and the sign
       compare inverts them.
     - high
     - Admit only while F - V < 2^16, so live ranks span less than 2^17.
     - ``rank_window`` (OCCUPANCY must read 1 while two requests are held)
   * - R4
     - An extract that loses one alternation takes 5 cycles when the arbiter
       follows the request register. At light load a request on an empty
       tree waits for an insert still in the rank unit, 6 cycles or more.
     - high
     - Arbitrate in the request register's own cycle. ``deq_req_ready`` only
       while an unclaimed entry exists, and acceptance claims it.
     - the latency check (at most 4) and the claim check in every run,
       ``fill_drain`` at light load, ``extract_latency_cycles`` of
       ``workload``
   * - R5
     - Four extracts on one path with two compare-selects in a row reach 890
       ps before wires and OCV, and sorting the refill in at the root about
       1,100 ps.
     - high
     - Sorted SRAM nodes, precomputed minimum on forwarded nodes, one
       pairwise compare stage with a one-hot select, late refills to a side
       slot. Spacing extracts apart was rejected, since it breaks one
       operation a cycle.
     - ``backtoback`` for the function; sign-off timing at SS on the refill
       chain, +53.0 ps into the dequeue result register (run r09)
   * - R6
     - Extract through root way 0, then through way 3. In one level-1 cycle
       node 3 is updated while node 0's refill must be sorted in before its
       write, and one sort datapath loses an entry.
     - medium
     - The refill lands in the pending node's side slot by a mux and is
       sorted later from registers.
     - ``backtoback`` (65 back-to-back extracts under root way 0, ascending
       and descending, then extracts and inserts interleaved)
   * - R7
     - ``core_rst_n`` falls 200 ps before an edge with valid and ready high.
       The sender counts the transfer and the entry is lost. A dequeue
       request likewise gets no result, and an AHB weight write during core
       reset stalls the bus for good.
     - medium
     - Ready outputs forced low by the raw reset. The core's reset state is
       synchronized into the fabric domain and core accesses answer ERROR
       meanwhile.
     - the check at every edge in core reset, ``core_reset`` (reset 200 ps
       before an edge with both ports valid and ready, AHB during the reset
       and right after it)
   * - R8
     - An enqueue reads Flast with winv = A, a weight write sets B, and the
       enqueue's write-back rewrites the half with A.
     - medium
     - Flast and winv are written through separate bit masks. A weight
       applies from the next table read.
     - ``weight_race``
   * - R9
     - Sixteen level-3 macros in eight columns under the notch leave channels
       of 7.85 um, and rows under 14 um beside a macro get no taps.
     - medium
     - Channels of 14 um or more, twelve macros in the south arm and four as a
       facing pair west of the inner corner.
     - the floorplan check (``make check-floorplan``), the placement runs
       (run records)
   * - R10
     - Sizing the core from synthesized cells alone, (10,874 + 9,500) / 0.62,
       leaves out taps, scan, hold buffers and repair, and the routed
       utilization comes to 66 to 71%.
     - medium
     - Core sized from the expected routed cell area, near 36,000 um2, and
       recalibrated at the first placement.
     - the floorplan check (``make check-floorplan``), the placement runs
       (run records)
   * - S1
     - V fell back from 65,000 to 10 when an entry it had passed left. C was
       then admitted at 11 while B at 130,000 was live, and D at 195,000
       while C was live. C and D differ by 194,989, negative in 18 bits, and
       D left first.
     - high
     - V takes a result's rank only when it is not behind V in serial order.
     - ``rank_window`` (exact timing, VIRTUAL_TIME reads)
   * - S2
     - winv 14, SHIFT 10 and 72-byte frames give an increment of 0. Every
       packet of flow A is stamped V and flow B at V + 20 never leaves. A
       reset sweep that cleared winv would do this to every flow.
     - high
     - Increment clamped to 1 to 65,535. The sweep writes winv = 256 and
       SHIFT resets to 8.
     - ``rank_window``, ``core_reset`` (reset values)
   * - S3
     - An AHB write is issued while the synchronizer still holds the register
       block in reset. The block does not record it and answers OKAY, so the
       write is lost.
     - medium
     - ``ahb_hreadyout`` high in reset while idle. An address phase in the
       hold is recorded in a flop that the synchronized reset does not
       clear, stalled until release and answered ERROR.
     - ``reset_release``
   * - S4
     - A fabric reset during a weight write clears the payload registers, and
       the core then writes winv = 0 to flow 0. With a toggle request, a
       toggle that returns after the reset is taken as a new request.
     - medium
     - Four-phase request with payload registers that have no reset, copied
       once by the core when it sees the request. After a fabric reset no
       request starts until the acknowledge is low.
     - ``fabric_reset`` (reset at 16 points of a WEIGHT write, flow 0 and the
       word's other flow unchanged, FLOW_SELECT reads 0)
   * - F1
     - V takes the last extracted rank two edges after that extract's grant,
       but the rank unit took the tree as empty as soon as the occupancy was
       0. A head request in between was stamped from the old V and lost its
       flow's Flast. The runs ``weight_race``, ``rank_window`` and
       ``stale_tag`` failed on it.
     - high
     - The tree counts as empty only after the arbiter's empty flag has been
       high for three cycles and no insert is waiting.
     - ``weight_race``, ``rank_window``, ``stale_tag``
   * - F2
     - With one request register, ``deq_req_ready`` could not rise again
       until the register was free, so the port took a request only every
       other cycle while the tree drained. It was seen in the port's RTL, as
       no run measured the drain rate then.
     - high
     - Two request registers, and ready while fewer than two requests would
       wait.
     - ``fill_drain``, drain rate 500 before and 1,000 after, per 1,000
       cycles
   * - F3
     - In the two-state simulator the gated clock rises a step after the
       clock, so clock-gated registers took the value of an AHB input that
       the testbench drove at the same edge instead of the one before it.
     - testbench
     - The testbench drives the AHB inputs 0.1 ns after the edge.
     - ``registers``
   * - F4
     - Both streams always valid, the ready rule read as "fewer than two
       waiting after this edge" with a grant at edge N freeing a place for a
       request taken at N: R2, taken at 2, waits behind R1, which loses to
       an insert, then loses again itself and leaves at edge 7 (latency 5).
     - high (wording)
     - The design already counts as the fix asks: ready in the cycle ending
       at N needs at most one request waiting after N-1, not counting a
       grant that loads at N. The specification and interface now say so.
     - the latency check (at most 4) in every run; ``workload`` shows 4
   * - F5
     - The dequeue pins, ``core_clk`` and ``core_rst_n`` on the notch's
       inner edges give 70 router markers for 35 pins, since the router
       treats the notch of a polygon die as an obstruction.
     - high (missed target)
     - The pins went back onto the notch's inner edges in run r10, where the
       requirements place them. The markers stand against the notch, where no
       metal exists, and the sign-off's routing and DRC checks pass there, so
       they are listed as a fault of the router's own count.
     - the floorplan check (``make check-floorplan``), run r02; the router
       marker sort (``make router-markers``), runs r10 to r22
   * - F6
     - The block's grid drops 8.5 mV of the 14 mV limit, and the chip's grid
       adds its own drop at the block's pins, so a block that used the whole
       2% would leave the chip nothing.
     - medium
     - The 2% is shared: 1.3% (9.1 mV) for the block, held by a goal in the
       sign-off configuration, and 0.7% (4.9 mV) for the chip's grid.
     - whole sign-off run (r09: 1.21%)
   * - F7
     - ``core_rst_n`` falls while ``core_clk`` is stopped. The core's reset
       state needs a core edge, so STATUS still reads 0, a WEIGHT write
       starts a request and no acknowledge comes.
     - medium
     - Each clock must run for at least two edges while its reset is
       asserted, as the synchronous resets need anyway. The specification
       and interface state it.
     - none (a rule for the chip's clocking)
   * - F8
     - The hand-off lacked the routed database, which the requirements list
       among the deliverables.
     - low
     - ``make handoff`` copies it as ``batik_pifo.odb``.
     - ``make handoff``
   * - P1
     - Sustained workload with 256 live flows. The finish stage leaves every
       other cycle free, so the scrub reads a row of all 16 table banks, and
       every idle half then reads as not live, since V has moved since its
       last visit, and is rewritten. That is about 8.5 read and 8.5 write
       clocks a cycle on the table (about 54 mW rather than 28), and the
       block near 260 mW against the goal of 250 mW.
     - high (missed target)
     - The scrub rewrites only tags more than 2^16 and at most 3 x 2^16
       behind V. The bound becomes V moving at most 2^17 between two visits
       of a row, re-derived
       in *Batik-PIFO specification*, section Scrub, with the weight scale
       that can exceed it (about 11) and the bounded harm.
     - the directed bench ``batik_pifo_scrub_tb``; the model's
       ``test_scrub_raises_far_tags`` and ``test_scrub_bound``; sign-off
       power on the workload, 231.8 mW with the flow table's group at
       30.6 mW (run r16)
   * - P2
     - An ICGx1 on one 25 fF macro clock pin gives about 220 ps of slew at TT
       and 357 ps at SS, over the macro's 227 ps, and the tree builder puts
       no buffer under a single sink, so every such net fails the slew check.
     - high
     - ``pifo_clock_gate`` takes the drive as a parameter, and every
       register-file gate is ICGx5.
     - sign-off electrical and clocks checks, no pin over its limit at any
       corner in either mode (run r16)
   * - P3
     - With a gate between the tree and the macro and no balance, the macro
       clock arrives late by the gate's delay (184 ps at SS for an ICGx1).
       The level-3 loop goes from +29.1 to about -155 ps and the refill
       chain to about -123 ps at SS, and hold on every register-to-macro
       path loses about 78 ps at FF. Gates on levels 1 and 2 save nothing,
       since their enables are high in every workload cycle.
     - high
     - Levels 1 and 2 stay ungated. Level 3 gets one gate a bank and port
       (8), each driving its bank's four pins through a branch of the tree,
       and the flow table one a macro and port (32). The tree builder counts
       the delay behind each gate, so the gate's clock pin is reached early
       by that much.
     - placed trial with the tree (r15): gated pins -4.7 to +15.2 ps from
       their launching and capturing registers at SS, -8.3 to +7.9 ps at FF;
       sign-off slack in both modes, setup +14.8 ps and hold +12.5 ps, with
       the level-3 loop at +25.9 ps and the refill chain at +55.4 ps
       (run r16)


Release 1.2
===========

Release 1.2 adds the sticky scrub overrun flag, LATE in SCRUB_STATUS, to
release 1.1 as a functional ECO on its routed database (*Batik-PIFO
specification*, section Scrub overrun). Rows E1 to E5 are faults of the flag
as first drawn up, each shown with a failing case. Rows E6 to E10 are the
points where the design as built takes another form, each with the case that
form avoids or the reason it is equivalent. Their severity is that of the
fault avoided, marked as such, or low where the form is only equivalent.

The runs in code type are ``+test=`` runs of the overrun bench
``batik_pifo_overrun_tb``. The other rows name the sign-off's checks, our own
scripts or the timing report of the ECO's sign-off run. The results are
those of run r20, the ECO on the 1.1 routed database.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - V stays at 65,537 for two passes, so flow f's tag of 1, exactly 2^16
       behind, is left unwritten. In the next pass V moves 131,071 to
       196,608, inside the bound of release 1.1, and no event is raised. An
       enqueue of f reads the tag 1, stale as it should be, and waits in the
       table stage behind flow g, which fails the window. Dequeues stop, the
       scrub finishes two passes and both V records reach 196,608, while the
       stage's copy still holds 1. An extract moves V by 2, f's finish stage
       reads d = 65,535 and takes the tag as live (F = 1 + inc), and LATE
       stays 0. The bound of release 1.1, between two visits of a row, misses
       this case.
     - high
     - The bound runs from the last visit of the row before the read to the
       cycle of use. A third V record is kept. At each pass end the
       rank-unit entries that hold tags are marked, the commit of word 127
       waits until the marks clear, and V is compared with the older record
       while marks remain (*Batik-PIFO specification*, sections Scrub and
       Scrub overrun).
     - ``e1``, this sequence, reads LATE = 1. The move of 131,071 from
       65,537 lies in the band of row E10 and sets LATE by itself, so
       ``e1_edge`` moves one record step less: LATE stays 0 through the move
       and the wait and is 1 after the extract of 2. Both pass (r20).
   * - E2
     - The new flops were joined to the nearest chain. About 40 new core
       flops, all in the rank unit and the core access, made one or two
       chains 19 to 39 flops longer. The routed floorplan check holds the 16
       core chains within one flop of each other (248 and 249 at release
       1.1) and fails.
     - high
     - The new core flops are spread over the 16 chains, the shorter chains
       taking one more, and each joins its chain at the chain's nearest
       point.
     - the routed floorplan check on the ECO's layout (core chains of 250
       to 251 flops, fabric chain 89) and the scan shift on its netlist (17
       chains), both pass (r20)
   * - E3
     - A widened register had its new bit clocked from a leaf buffer of the
       tree. ``target`` in the core access loads through the copy gate and
       ``request_target`` in the register block through the payload gate, so
       a third bit on the tree loads in every cycle. After a core reset a
       VIRTUAL_TIME read (011) waits for the sweep and a fabric reset drops
       it. A SCRUB_STATUS read then loads a new payload, and the core's copy
       of the dropped read takes the new upper bit. That code neither
       finishes nor asks for the weight port, and ``ahb_hreadyout`` stays low
       until the next reset. Equivalence with the resynthesized RTL fails on
       the bit, and the crossings check loses its qualified capture.
     - high
     - A new bit of a gated register is clocked by that register's gate
       (``target[2]`` by the copy gate, ``request_target[2]`` by the payload
       gate). The V records load only at a pass end.
     - the sign-off's equivalence and crossings checks on the ECO's netlist,
       and ``e3`` (a fabric reset during a core read, then a SCRUB_STATUS
       read, which ends after 36 wait states), all pass (r20). A copy with
       ``target[2]`` loaded in every cycle passes every run of the bench:
       the core decodes the low bits alone, so the hang cannot occur here,
       and only the two checks would show that fault (not run on it).
   * - E4
     - LATE was cleared by a read. A fabric reset that drops the request
       while the core serves a SCRUB_STATUS read makes the core finish the
       access without an acknowledge. One that comes after the acknowledge
       but before the register block samples it ends the transfer with no
       response. Either way LATE is cleared unseen, although a fabric reset
       must leave it.
     - medium
     - LATE is write-1-to-clear and a read has no side effect. An event in
       the cycle of a clearing write leaves LATE set (*Batik-PIFO
       interface*, section Where requests meet).
     - ``clear``, ``resets`` and ``clear_race``, which places a read and a
       clearing write in every core cycle around an event window and fails
       on a copy in which the clear wins; all pass (r20)
   * - E5
     - The sign-off's frozen placement check fails on the ECO's own edits.
       Rebuilt cones leave swept gates behind and legalization moves resized
       cells, while only added sinks and removed fill were excepted.
     - low
     - Cones are edited at the inputs of the registers that they feed, and
       every removed or moved cell of the starting database is listed under
       ``except`` with its reason.
     - the sign-off's frozen check on the ECO configuration passes, with 244
       cells added and none removed, moved or resized (r20)
   * - E6
     - The marks are a 3-bit count (``marked``) rather than a bit on each of
       the five entries. Entries leave the rank unit in order, so the marked
       ones are always the oldest and the count equals the number of marks
       still set. A departure is seen a cycle late, so the count can clear a
       cycle after the last marked entry has left. That keeps the older
       reference and the hold on word 127 one cycle longer, which can raise
       an event sooner but never misses one. The count reads only the
       stages' valid bits and leaves their stall and forwarding logic alone.
     - low
     - the count in ``u_rank.u_monitor``, loaded at each pass end
     - ``e1_edge`` (r20)
   * - E7
     - The pass end is taken from the pointer stepping from 127 to 0, in the
       cycle after the commit of word 127, and the record takes V of that
       cycle. No visit of the new pass is compared before that cycle and V
       never moves back, so the record is still at most V at every visit of
       its pass.
     - low
     - ``pass_end`` from ``pointer_last`` and the pointer, both registers
     - ``e1`` and ``e1_edge`` (r20)
   * - E8
     - The hold acts on the registered compare of a read of word 127
       (``scrub_data_q``) rather than on the write-port logic, where it
       would sit on the scrub compare path into ``write_flast_enable``, the
       block's worst path at +14.8 ps in release 1.1. A read that is not
       compared cannot commit, so the pointer stays at 127 and the word is
       read again, as after a dropped write. The term comes from registers
       alone.
     - high (missed target, avoided)
     - ``hold_last_word`` at the input of ``scrub_data_q``
     - the path stays the worst, at +14.5 ps against +14.8 ps (r20): no
       ECO cell is on it, and its macro output net gained 0.37 fF of
       coupling to an ECO wire routed beside it; ``e1_edge``
   * - E9
     - SCRUB_STATUS is sent to the core as 110 rather than 100. With 100 the
       core decodes the low bits 00 as SHIFT, so a write of 1 that clears
       LATE would also write 1 into SHIFT. With 110 the low bits are
       OCCUPANCY's, a read with no write action that finishes at once, so
       the ECO changes only the read data.
     - medium (avoided)
     - ``access_target[2]`` marks SCRUB_STATUS and sets bit 1 with it
     - ``clear``, which reads SHIFT back unchanged after its clearing
       writes, and the sign-off's equivalence check, both pass (r20)
   * - E10
     - The records keep V[17:12], 6 bits each, rather than all of V. The top
       bit of the 6-bit difference is the event, so it is raised for every
       distance of 2^17 or more, can be raised from 2^17 - 4,095 and never
       below. An early event sets the flag sooner and misses nothing, and
       the difference cannot wrap past the bound unseen, since V moves by
       less than 2^17 a cycle. The ECO adds 29 flops, 27 on ``core_clk``
       (``pointer_last`` 1, ``entries_q`` 3, ``marked`` 3, records 18, LATE
       1, ``target[2]`` 1) and 2 on ``fabric_clk`` (``access_target[2]``,
       ``request_target[2]``), where whole records would add 36 more.
     - low
     - records of V[17:12] in ``u_rank.u_monitor``
     - the sign-off's equivalence check, ``e1`` and ``backlog`` (scale 8
       leaves LATE at 0, scale 14 sets it), and the runs of row E2 for the
       flops, all pass (r20)


Release 1.3
===========

Release 1.3 adds the read-only REVISION register at 0x020 and spare cells
to release 1.2, as a second ECO on its routed database (*Batik-PIFO
specification*, sections Revision register and Spare cells). Rows V1 to V6
are faults of the plan of release 1.3 as first drawn up, each shown with a
failing case. Their severity follows the scale above. V5 and V6 change no
function or target and are low, as E5 was. Rows V7 to V11 are the points
where the design as built takes another form than the plan, each with the
case that form avoids or the reason it is sound, reviewed the same way.

The runs in code type are ``+test=`` runs of the revision bench
``batik_pifo_revision_tb``. The other rows name our own checks on the ECO's
layout (``make eco13-checks``), the checks of the ECO's sign-off
configuration, or the ECO script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The headroom to the routed ceiling of 62.5% is 0.625 x 24,802 -
       (4,599 + 10,874) = 28.25 um2 (r20). The revision edit reaches about
       41 cells (3.4 um2 at r20's 0.083 um2 a cell), tie pairs on all 16
       field bits add 32 ties (1.4 to 1.9 um2), and 20 clusters of the first
       mix take nearer 1.3 um2 each than 1.2. The routed design lands at
       62.50 to 62.51% before any hold buffer, and the floorplan check
       fails.
     - high (missed target)
     - Major and minor are constants of the RTL, and only the four
       metal-revision bits get tie pairs. Clusters are lighter, with a scan
       flop and an XOR2 in every other one. The edit's area is taken from
       the resynthesized cones before the spare count is set, and 2 um2 is
       kept for hold buffers.
     - the routed floorplan check's utilization on the ECO's layout
       (``make eco13-checks``, run r22)
   * - V2
     - A reach of 25 um fits neither the count nor the placement rule. The
       three level-3 channels in the south arm are 12 um wide, at least
       67 um long and 28.8 um apart, so at 25 um they alone need six
       clusters, far more than level 3's share by cell count. The hold
       buffers at the flow-table pins, 33.6 um and more above the rank
       unit, belong to no unit's group. The enqueue port and the refill
       select were missing from the unit list, and the fallback of a
       unit's corner first makes the reach check fail by design.
     - high
     - Clusters are placed so that every placed logic cell lies within
       about 40 um of one, then topped up until every unit has one. The
       count, mix and reach are derived together in *Batik-PIFO
       specification*, and coverage keeps priority over the top-up when
       the count must fall.
     - the routed floorplan check's spare reach, and the layout picture
       with the clusters marked (run r22)
   * - V3
     - In release 1.2 an access to 0x020 sets the two-cycle ERROR response
       and leaves ``hrdata_q`` unloaded. With only the read mux edited, a
       REVISION read after an ID read answers ERROR. With the low bits and
       the read-data gate edited as well it returns 0x5049_0130, since bits
       31 to 16 keep the ID's. A write to REVISION answers ERROR either way.
     - high
     - The edit reaches the response phase, ``hresp_q``, ``hreadyout_q``,
       all 32 bits of ``hrdata_q`` and the read-data gate's enable. Its
       start is qualified like SCRUB_STATUS's, so an access in the reset
       hold window still answers ERROR. The cells-added goal comes from the
       resynthesized cones, and the patched testbench copy drops 0x020 from
       its unmapped addresses.
     - ``revision`` (after an ID read), ``write``, ``first_access``,
       ``hold_window`` and ``unmapped`` (0x024 still ERROR), and the
       cells-added goal of the ECO's sign-off configuration
   * - V4
     - A spare flop with its clock pin tied low leaves the checks at its D,
       SI and SE pins without a clock. Twenty spare flops give 60
       unconstrained endpoints, which fail the sign-off's constrained check
       and CI.
     - high
     - Each spare flop's clock pin hangs on the nearest leaf of its unit's
       tree that has room under the fullest leaf's sink count, and its D,
       SI and SE are tied low. The frozen table lists it under ``except``
       as an added sink.
     - the constrained and frozen checks of the ECO's sign-off
       configuration, and ``check_setup`` in the ECO script
   * - V5
     - Our floorplan check requires every scan flop to be in a chain and
       every scan-enable pin to be on the scan-enable tree. A spare flop,
       tied low and in no chain, fails both.
     - low
     - Those two checks leave ``spare_*`` out. The spares' ties, open
       outputs and clock pins are checked on their own.
     - the floorplan check's spare checks, which must first fail on a copy
       with a spare input left floating
       (``tests/cases/spare_floating_input.sed``)
   * - V6
     - Ties of the opposite value with open outputs inside the RTL wrapper
       would be cells of the RTL that serve none of its function.
     - low
     - ``pifo_revision`` holds only the four ties that drive the metal
       revision. The ECO places the opposite ones among the spares.
     - the ECO script, which places the opposite ties as spares
   * - V7
     - The revision edit is 55 cells and 4.68 um2 (51 logic cells and the
       four driving ties), not about 41 cells and 3.4 um2, because the cones
       are copied back to ports and registers and so repeat the address
       decode and the qualifiers. With about 22 um2 of spares the routed
       design would pass 62.5%, and with 2 um2 kept for hold buffers the
       spares would lose a cluster and with it a unit or part of the cover.
     - high (missed target, avoided)
     - The spare count follows from the cover and the top-up (19 clusters,
       21.64 um2), and 1.15 um2 is left for hold buffers, about 15 BUFx2.
       Hold repair on the edited paths needed none.
     - the routed floorplan check's utilization, 62.495% (run r22)
   * - V8
     - The plan gives the reach as about 40 um without a measure. Taken
       from a cluster's centroid, a cluster spread by legalization can leave
       cells past the bound that the check then reads differently from the
       plan.
     - low
     - The reach is the straight-line distance between cell centres, from
       each logic cell to the nearest cluster's TIELO. The plan keeps 3 um
       under the bound for bins and legalization, and the check holds every
       cell of a cluster within 10 um of its TIELO.
     - the routed floorplan check's spare reach (37.9 um) and spread
       (3.4 um) (run r22)
   * - V9
     - Most logic cells carry no unit in their names after flat synthesis,
       and the refill select keeps no register at all, so a cluster's unit
       cannot be read from the cells that it covers.
     - low
     - A cluster takes the unit of the nearest named cell, and the refill
       select's cells are the drivers of the refill muxes in front of the
       refilled slots of levels 1 and 2.
     - the routed floorplan check's spare units, one cluster or more for
       each of the 11 units (run r22)
   * - V10
     - The scan shift simulation traces the chains in the routed netlist and
       fails on any scan flop that is on no chain, so the tied spare flops
       fail it as they fail the floorplan check (V5).
     - low
     - The chain tracer leaves out a flop named ``spare_*`` only when its SI
       and SE are both driven by a tie-low cell.
     - ``make eco13-checks``, which first shows the tracer failing on a copy
       with one spare flop's SE moved off its tie
       (``tests/cases/spare_flop_untied.sed``) (run r22)
   * - V11
     - A write to REVISION loads the read-data register with REVISION's
       value, while the plan says only that the write is ignored. Keeping
       the load to reads would cost two more cells in the edit.
     - low
     - REVISION itself never changes, and ``ahb_hrdata`` has meaning only in
       the data phase of an OKAY read, which the write is not. The
       specification's section Revision register says so.
     - ``write`` (a write, then a read of REVISION, both OKAY) (run r22)


Release 1.4
===========

Release 1.4 mends four faults of release 1.3, each found by driving the
block at its ports or by reading its reset crossings, and is laid out afresh
from its RTL (*Batik-PIFO specification*, sections Core reset alone, Scrub
overrun, Fabric reset alone and Forwarding and table hazards). Rows W1 to W4
are those faults, each with its failing case. Rows W5 to W9 are the points
where the mends or the layout take a form that needs its reason.

The runs in code type are ``+test=`` runs of the fault bench
``batik_pifo_faults_tb`` and the reset-skew bench
``batik_pifo_reset_skew_tb``. ``make rel14-bench`` runs each of them on the
RTL of release 1.3, where it must fail, and on release 1.4's, where it must
pass. The results are those of run r26.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - At 909 ps and 2.0 ns, ``core_rst_n`` falls 0.14 ns before a core
       edge and is low for two. A word write of 3 to SHIFT takes its address
       phase 2.0 ns after the fall, before CORE_RESET has crossed, so the
       register block raises the request. The core left its drain state on
       the first low sample of the restarted request synchronizer, is idle
       when the request arrives and copies the payload. The register block
       then sees CORE_RESET, answers ERROR and drops the request, but the
       SHIFT load in the core's serve state does not look at the drop, and
       SHIFT reads 3 after the sweep instead of 8. A WEIGHT write and a
       clearing write of SCRUB_STATUS take the same path. Two back-to-back
       SHIFT writes with the reset falling 1.3 to 2.1 ns after the first
       OKAY get in another way: the acknowledge's fall and CORE_RESET cross
       in separate synchronizers, so the second write starts a cycle before
       CORE_RESET is seen.
     - high
     - The core leaves its drain state only when the request is low and its
       reset state has fallen. The reset state falls at least 18 core
       cycles after the fall of ``core_rst_n``, later than the register
       block sees CORE_RESET and drops its request.
     - ``core_reset_refused`` and ``core_reset_weight`` (120 points each)
       and ``core_reset_back_to_back`` (160 points): 18 points of each fail
       on release 1.3, none on 1.4 (r26)
   * - W2
     - 96 idle flows' tags lie at 1. Flow 4095 at WEIGHT 16383 moves V
       252,153 in about 40 cycles, and LATE is set. Once the records have
       moved on, a clearing write sticks. The tags, passed by 252,152, read
       d = 9,992 ahead of V, which the scrub leaves, and the idle flows'
       next packets are ranked from them, with LATE at 0 after they have
       left.
     - high
     - The event is held until V[17:16] is two steps past its value in the
       last cycle past the bound. A misread begins only in a cycle past the
       bound and ends within 2^16 of V, so the hold covers it, and a clear
       made while V stands still does not stick.
     - ``late_after_clear`` fails on release 1.3 (LATE 0 right after the
       clear and after the packets left) and passes on 1.4 (r26)
   * - W3
     - The fabric domain's synchronized reset rises between edges. At the
       edge at which a request starts, the request register (next state
       ``~rst & request_next``) and the payload gate (enable
       ``request_start & ~rst``) can take it at different edges. When the
       register loads 1 and the gate stays closed, the request is high for
       one fabric cycle with the previous access's payload, and the idle
       core performs that access again: a clearing write of SCRUB_STATUS
       repeated over a new LATE, or a SHIFT write repeated after a core
       reset.
     - medium
     - The payload gate loads at every request start, reset or not. At a
       start the request is low and the core is idle or holds its own copy.
       The other endpoints that cross within a cycle of a reset were read
       in the RTL: the request register and the payload gate are the only
       fabric ones, and on the core side the read data loads at every
       finish whatever the reset (*Batik-PIFO specification*, section
       Fabric reset alone).
     - ``replay_clear`` and ``replay_write`` fail on release 1.3 (LATE 0,
       SHIFT 5) and pass on 1.4 (r26)
   * - W4
     - With ``deq_req_valid`` low and ``enq_valid`` held high, 1,000
       packets of one flow take 1,995 cycles, 400 alternating between flows
       f and f ^ 16 take 795, and a rotation over five flows of different
       words takes 1,199 for 1,000. An enqueue read that meets a write of
       its bank and word is held, and in these streams every read, or every
       fifth, meets the write-back of the packet five ahead of it.
     - high (missed target)
     - A write-back is left out when a later enqueue of its flow is in
       flight or being read, and an enqueue read that meets its own flow's
       write-back takes the Flast from the insert register and closes that
       write's enable.
     - ``stream_one_flow``, ``stream_word_pair`` and ``stream_rotation``
       fail on release 1.3 and take one cycle a packet on 1.4, every rank
       as the rank rules give it (r26)
   * - W5
     - The hold counts V in steps of 2^16 (V[17:16]) rather than keeping V's
       value, so it lasts more than 2^16 and at most 2 x 2^16 of V, where
       2^16 would do. Two bits and a flag cost three registers, against 19
       for V's value.
     - low
     - ``hold_record`` and ``hold_active`` in ``u_rank.u_monitor``
     - ``late_after_clear`` and the overrun bench with ``+hold`` (r26)
   * - W6
     - A write-back left out leaves an older Flast in the table while its
       flow's later enqueue is in flight. Every enqueue of that flow that
       follows is behind that one and takes its Flast by forwarding, and the
       last of them writes its own. A scrub that reads the older tag may
       rewrite it to V if it is far behind, which the later write-back then
       overwrites, as for any write-back still in flight, and the scrub's
       pending checks still count the write that was left out, so a scrub
       commit that follows it is dropped as before.
     - high (wrong order, avoided)
     - the table holds a flow's last Flast once its last enqueue in flight
       has finished
     - the stream runs' rank checks, including one more enqueue of each
       flow after the stream, and the locked testbench's eleven runs on the
       RTL and both netlists (r26)
   * - W7
     - An enqueue still waits one cycle when it comes exactly five enqueues
       after the other flow of its word and that flow did not return in
       between: the write-back has no later enqueue of its flow to carry its
       Flast. Dropping or delaying that write needs a free write cycle, which
       an insert-only stream never leaves, and every further meeting of that
       kind would need another write register. One write port a bank, one
       word address for all banks and two flows a word set this limit.
     - low
     - stated in *Batik-PIFO specification* (Forwarding and table hazards)
       and *Batik-PIFO interface* (Flows that share a table word)
     - ``stream_word_pair`` prints the cost of that pattern, 1,166 cycles
       for 1,000 packets on both releases, with no bar
   * - W8
     - The reset-skew fault cannot be shown by a simulation without delays,
       since both endpoints always take the reset at the same edge. A gate
       run with delays would show it only at a chosen skew.
     - low
     - The reset-skew bench forces the request register to the value that it
       would load without the reset for the one cycle after the edge, as a
       register that takes the reset an edge late does, and fails when it
       finds no request start. It reaches inside the design and is run by
       make only.
     - ``replay_clear`` and ``replay_write`` (r26)
   * - W9
     - The mends change the finish stage's forwarding and write port, the
       overrun monitor and two crossing endpoints. As an ECO on release
       1.3's database they would be cones copied back to registers, which
       repeats the compares that the forwarding already makes, and release
       1.3 left 1.15 um2 below the routed ceiling of 62.5%.
     - high (missed target, avoided)
     - Release 1.4 is synthesized from its RTL and laid out by the flow of
       release 1.1, and the spare step of release 1.3 places its spares. The
       sign-off holds the ports, pins, pin order and outline of release
       1.3's layout. The routed area of a fresh layout moves by tens of um2
       with the netlist: release 1.3's RTL came to 62.0% (run r24), and a
       first layout of release 1.4, whose table-entry select waited for the
       finish stage's late hit, to 62.5% before the spares (run r25).
     - routed utilization 62.37% with the spares, the sign-off's frozen
       check on ports, pins, pin order and outline (r26)


Release 1.5
===========

Release 1.5 mends two faults that release 1.4 leaves, both parts of faults
of release 1.3 whose mends did not cover every case, and is laid out afresh
from its RTL (*Batik-PIFO specification*, sections Scrub overrun and
Forwarding and table hazards). Rows X1 and X2 are those faults, each with
its failing case. Rows X3 to X9 are the points where the mends, the benches
or the layout take a form that needs its reason.

The runs in code type are ``+test=`` runs of the fault bench
``batik_pifo_faults_tb``. ``make rel15-bench`` runs each new one on the RTL
of release 1.4, where it must fail, and on release 1.5's, where it must
pass, together with every run of release 1.4's fault and reset-skew benches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - At the reset values, 96 idle flows leave tags at 1 and LATE is
       cleared. Flow 4090 at WEIGHT 16383 moves V to 131,071, V rests 20
       cycles while the scrub rewrites some idle tags to 131,071, and four
       more packets move V to 372,473, all inside one scrub pass. The 6-bit
       difference to the reference wraps once V has moved 2^18, so the
       cycles after that are not past the bound, and the hold counts from
       a cycle inside the burst and ends before the burst does. The
       rewritten tags, 241,402 behind V, read 20,742 ahead, a clearing
       write made with V standing still sticks, and the idle flows' next
       packets are ranked from those tags with LATE at 0 after they have
       left.
     - high
     - Each record keeps a flag from the first cycle past its bound until
       it is dropped, and the flags move with the records at a pass end.
       The bound is then passed for every ``V - R >= 2^17`` counted without
       wrapping, so every misread begins in a cycle past the bound, and the
       hold counts from the last of them.
     - ``burst_wrap`` fails on release 1.4 (LATE 0 after the clear and
       after the packets left, 29 of 96 packets misread) and passes on 1.5;
       the monitor's unit bench
   * - X2
     - With ``deq_req_valid`` low and ``enq_valid`` held high, 1,000
       packets in periods of six (f, four flows of other words, f ^ 16)
       take 1,166 cycles, and in periods of ten (five flows, then their
       partners) 1,100. An enqueue read that meets the write-back of the
       other flow of its word waits a cycle, since the macro returns unknown
       data for a read of the word written at that edge.
     - high (missed target)
     - The read goes ahead and that write is closed. The enqueue takes its
       own half from the write registers if the write holds it, and its
       entry carries the other half's Flast and writes it with its own
       write-back. An enqueue of the carried flow takes the Flast from the
       carrier, which drops it.
     - ``partner_streams`` fails on release 1.4 on every timed part (1,166,
       1,100, 1,100 and 1,199 cycles for the periodic streams) and takes
       one cycle a packet on 1.5 with every rank as the rank rules give
       it; ``near_flows`` with ``+partner_wait=0``
   * - X3
     - The flags need the difference to each of the three records, where
       release 1.4 formed only the reference's. Three 6-bit subtractors and
       three registers keep the resolution of the records. Counting V's
       movement since the reference in more bits would need a wider record
       for each of the three.
     - low
     - ``passed`` and ``past`` in ``u_rank.u_monitor``
     - ``burst_wrap``, the unit bench, the overrun bench with ``+hold
       +sticky``
   * - X4
     - The read of f five enqueues earlier returned the whole word, so its
       entry could keep the other half for f ^ 16. That copy would need 32
       bits in each of five entries, a second read network to select it and
       updates for every write to that half while it waits. Carrying the
       Flast that the closed write held needs 19 bits in each entry and no
       update, since no other write of that half can come while it is
       carried.
     - medium (area)
     - ``owe`` and ``owed`` in the table stage's entries, the operand
       register and both multiply stages. One read network now serves both
       table entries and the weight port, since only one enqueue or weight
       read is made a cycle, which saves the second network. Synthesis
       gives 14,083.0 um2 against 14,077.3 for release 1.4.
     - ``partner_streams``, ``near_flows`` and 27 faults planted by hand
       in the new logic, of which the fault bench kills 24, the monitor's
       unit bench one and two are equivalent (row X8)
   * - X5
     - A carried Flast is a tag computed before the carrier's read and can
       pass through several carriers. If a pass ended while it is carried,
       it could land after the visit of its row in a later pass with an
       origin older than the monitor's reference.
     - medium
     - A read of word 127 is not compared while an entry carries a Flast,
       as while marked entries remain, so no pass ends while a Flast is
       carried. A flow's partner returning every five enqueues for a long
       stretch holds the pass end off, and LATE may then be set early.
     - the unit bench, with a copy whose hold on word 127 leaves the carried
       Flasts out
   * - X6
     - An enqueue read still waits a cycle behind a scrub or weight write of
       its bank and word. Taking those over would need a carried winv as
       well, and a scrub write carried past a later write-back of the same
       half would land over it.
     - low
     - A scrub write takes a write cycle with no finish, two edges after
       its read in a free read cycle, so it can meet only the second
       enqueue read after a pause. A weight write ends a weight access,
       during which enqueue reads pause anyway. Stated in *Batik-PIFO
       interface* (Flows that share a table word).
     - no bench times a read behind a scrub write
   * - X7
     - The overrun bench's ``clear_race`` ended its pulse by the 6-bit
       difference wrapping at the fifth extract, which is the fault of row
       X1. On release 1.5 the event lasts until the records move on, and
       every clearing write of the sweep leaves LATE at 1.
     - low
     - With ``+sticky`` the run lets V stand still until every record has
       moved on and ends the hold with two smaller extracts (*Batik-PIFO
       specification*, section Verification). Without it the run is as
       before for releases 1.2 to 1.4.
     - ``clear_race`` with ``+hold +sticky`` on releases 1.4 and 1.5, and
       its failure on a monitor whose hold ends one step early
   * - X8
     - Of the faults planted in the carried-Flast logic, two survive every
       bench. The match with the table stage's second entry and its drop
       cannot act, since an enqueue read needs that entry empty, and the
       order of the own-half and carried-Flast selects does not matter,
       since both cannot hold in one cycle (row X2's argument). The
       sign-off's mutant check found a third, ``pending_own`` stuck at 1,
       which is not equivalent: a carrier whose own write-back is left out
       writes the carried half alone, and a read of that half must then
       carry nothing.
     - low
     - the two left as they are, equivalent to the design; the third
       answered by a part of ``partner_streams``
     - ``partner_streams`` (f ^ 16 again one to four after itself, f five
       after f ^ 16), which fails on that mutant
   * - X9
     - The mends add 100 registers to the rank unit and change its read
       network, so an ECO on release 1.4's database would copy their cones
       back to registers, with 31.9 um2 left below the routed ceiling of
       62.5% for them and for the spares.
     - medium (area)
     - Release 1.5 is laid out afresh as release 1.4 was, and the sign-off
       holds the ports, pins, pin order and outline of release 1.4's
       layout. The layout before the spares came to 4,593.7 um2 of cells
       and taps, and 20 clusters leave 11.2 um2 below the ceiling (62.46%).
     - the floorplan check's utilization and the sign-off's frozen check
       (r28)


Release 1.6
===========

Release 1.6 mends two faults of the rank unit that release 1.5 leaves, one
of them brought in by release 1.5's carried Flasts, and is laid out afresh
from its RTL (*Batik-PIFO specification*, sections Forwarding and table
hazards, Scrub and Scrub overrun). Rows Y1 and Y2 are those faults, each
with its failing case. Rows Y3 to Y7 are the points where the mends, the
benches or the layout take a form that needs its reason.

``make rel16-bench`` runs each new fault run on the RTL of release 1.5,
where it must fail, and on release 1.6's, where it must pass, together with
every earlier run of the fault and reset-skew benches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Y1
     - At the reset values, 96 idle flows in table words 3 to 98 leave tags
       near 1 and LATE is cleared. Flows 3,522 and 3,538, which share word
       110, then alternate, one packet of 450 bytes every five cycles, each
       requested ten cycles after it was taken. Every read meets the
       write-back of the entry read five cycles before it, so some entry
       carries a Flast in every cycle without a table read, and word 127 is
       never compared. No pass ends during the 1,024 packets while V moves
       230,400, rows 0 to 126 are not visited, and 95 of the 96 idle flows'
       next packets are ranked from their old tags, with LATE set. A single
       meeting followed by 3,538 alone carries 3,522's Flast through every
       entry of the stream until it lies 230,000 behind V, and 96 of 97
       packets are misread.
     - high
     - No pass end waits for a carried Flast. A carrier writes a carried
       Flast as it is while it reads as live and writes V otherwise, which
       ranks the flow's next packet the same. A carried Flast is then never
       older than its carrier's own tag, and lands live or at V, as a
       write-back does.
     - ``partner_hold`` fails on release 1.5 (LATE 1 after each stream, 95
       of 96 and 96 of 97 misread) and passes on 1.6; the monitor's unit
       bench with the hold for marked entries alone
   * - Y2
     - At the reset values, flow 4090 at WEIGHT 16383 moves V to 105,532,
       so every scrub read writes its row. Bursts of four enqueues of
       unused flows after pauses of 5 to 7 cycles, each opening with the
       two flows of the word that the scrub writes as the burst is read,
       lose one cycle each: 302 cycles in 400 bursts. An enqueue read waits
       behind a scrub write of its bank and word, since the macro returns
       unknown data for a read of the word written at that edge.
     - high (missed target)
     - The read goes ahead and closes the write of its bank alone, so the
       scrub's other banks are written. The enqueue takes its own half's
       scrub value from the write registers, and its entry carries the
       other half's as it carries a write-back's.
     - ``scrub_bursts`` fails on release 1.5 (302 cycles lost) and takes
       every burst in four cycles on 1.6 with every rank V + inc
   * - Y3
     - A scrub write can hold the half of a flow with an enqueue in flight,
       whose write-back or forwarding is newer than the scrub's V, and a
       half whose Flast an entry already carries. Carrying the scrub value
       then would land V over the newer tag, and taking it as the own half
       would pass over a Flast finishing in that cycle or carried by an
       entry. The selects of release 1.5 could leave these cases out,
       since a write-back's halves have no enqueue of their flow in flight.
     - high
     - The other half is carried only with no enqueue of its flow in the
       table stage, the operand register or a multiply stage and no entry
       of the enqueue's own flow carrying it. An enqueue whose own flow is
       in multiply stage 2 leaves the scrub value, and a carried Flast
       comes before a scrub value. Each stage's bank and word compare with
       the enqueue's serves the carried-Flast match as well.
     - the patterns of ``scrub_bursts`` (f finishing, f ^ 16 in the table
       stage or a multiply stage, f carrying f ^ 16's Flast and f ^ 16
       carrying f's, each on a scrub write of their word), which kill 15 of
       16 faults planted by hand in the new logic; the 16th, a carried Flast
       written without the live test, fails ``partner_hold``
   * - Y4
     - The carried-Flast test and the bank's close add logic to a layout
       with 11.2 um2 left below the routed ceiling.
     - medium (area)
     - The match with the table stage's second entry is dropped, since an
       enqueue reads only while that entry is empty (row X8), which pays
       for the new logic: synthesis gives 14,084.0 um2 against 14,083.0
       for release 1.5.
     - equivalence of the layout's netlist to the patched RTL; the fault
       runs
   * - Y5
     - The monitor's input for carried Flasts is gone, so its unit bench
       can no longer hold word 127 for them.
     - low
     - The unit bench takes ``+define+MONITOR_MARKS_ONLY``, under which
       its model holds word 127 for the marked entries alone and counts
       the cycles in which only the old input would have held it. Release
       1.5's runs leave it undefined.
     - the unit bench on release 1.6's monitor, which must fail on copies
       whose flags do not move or that hold word 127 whatever the marks
   * - Y6
     - ``scrub_bursts`` finds the row that the scrub writes from the cycle
       count since the core reset, by a lag of 139 cycles that matches the
       scrub pointer of releases 1.5 and 1.6. A release that changes the
       scrub's timing would leave the bursts off the scrub writes, and the
       run would then pass without meeting the hazard.
     - low
     - the run's count of bursts taken in four cycles is printed, and its
       aim is to be checked against the scrub pointer when that timing
       changes
     - ``scrub_bursts`` on release 1.5, where 302 of 400 bursts meet a
       scrub write
   * - Y7
     - The mends change the rank unit's read and write paths, so an ECO on
       release 1.5's database would copy their cones back to registers
       with 11.2 um2 left for them and for the spares.
     - medium (area)
     - Release 1.6 is laid out afresh as release 1.5 was, and the sign-off
       holds the ports, pins, pin order and outline of release 1.5's
       layout. The layout before the spares came to 4,598.0 um2 of cells
       and taps, and 18 clusters leave 8.9 um2 below the ceiling (62.46%).
     - the floorplan check's utilization and the sign-off's frozen check
       (r30)
