========================
Batik-PIFO design review
========================

The plan of the block was reviewed before any design work, by working
concrete cases through it against the requirements alone. Rows R1 to R10 come
from the first review and S1 to S4 from a second pass over the fixed plan.
Every row is a fault shown with a failing case. The fixes are in *Batik-PIFO
specification* and *Batik-PIFO interface*. High severity means a wrong order,
a lost entry, a deadlock or a missed target, and medium a fault confined to
resets, races or sizing. A later change of the architecture gets the same
review and adds rows here.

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
     - ``+test=interleave``
   * - R2
     - A flow idle while V moves more than 2^17 has a tag that looks ahead of
       V. Its request waits, the tree drains, V stops and the enqueue port
       blocks for good. Tags kept over a core reset, random SRAM contents and
       one oversized increment do the same.
     - high
     - Table sweep after core reset, scrub of stale tags in free table
       cycles, admission from V when the tree and path are empty, increment
       clamped at 65,535.
     - ``+test=stale_tag``, ``+test=core_reset``, ``+test=rank_window``
   * - R3
     - V = 0, the tree holds 100,000 and an entry stamped 50 is on its way.
       The extract takes 100,000, V follows, and the next entry is stamped
       131,200. It lies 2^17 or more from the one in flight and the sign
       compare inverts them.
     - high
     - Admit only while F - V < 2^16, so live ranks span less than 2^17.
     - ``+test=rank_window``
   * - R4
     - An extract that loses one alternation takes 5 cycles when the arbiter
       follows the request register. At light load a request on an empty
       tree waits for an insert still in the rank unit, 6 cycles or more.
     - high
     - Arbitrate in the request register's own cycle. ``deq_req_ready`` only
       while an unclaimed entry exists, and acceptance claims it.
     - ``+test=workload`` (``extract_latency_cycles``), ``+test=fill_drain``
   * - R5
     - Four extracts on one path with two compare-selects in a row reach 890
       ps before wires and OCV, and sorting the refill in at the root about
       1,100 ps.
     - high
     - Sorted SRAM nodes, precomputed minimum on forwarded nodes, one
       pairwise compare stage with a one-hot select, late refills to a side
       slot. Spacing extracts apart was rejected, since it breaks one
       operation a cycle.
     - placed timing at SS on the refill chain, ``+test=backtoback``
   * - R6
     - Extract through root way 0, then through way 3. In one level-1 cycle
       node 3 is updated while node 0's refill must be sorted in before its
       write, and one sort datapath loses an entry.
     - medium
     - The refill lands in the pending node's side slot by a mux and is
       sorted later from registers.
     - ``+test=backtoback``
   * - R7
     - ``core_rst_n`` falls 200 ps before an edge with valid and ready high.
       The sender counts the transfer and the entry is lost. A dequeue
       request likewise gets no result, and an AHB weight write during core
       reset stalls the bus for good.
     - medium
     - Ready outputs forced low by the raw reset. The core's reset state is
       synchronized into the fabric domain and core accesses answer ERROR
       meanwhile.
     - ``+test=core_reset``, ``+test=fabric_reset``
   * - R8
     - An enqueue reads Flast with winv = A, a weight write sets B, and the
       enqueue's write-back rewrites the half with A.
     - medium
     - Flast and winv are written through separate bit masks. A weight
       applies from the next table read.
     - ``+test=weight_race``
   * - R9
     - Sixteen level-3 macros in eight columns under the notch leave channels
       of 7.85 um, and rows under 14 um beside a macro get no taps.
     - medium
     - Channels of 14 um or more, twelve macros in the south arm and four as a
       facing pair west of the inner corner.
     - floorplan check, tap check of the first placement
   * - R10
     - Sizing the core from synthesized cells alone, (10,874 + 9,500) / 0.62,
       leaves out taps, scan, hold buffers and repair, and the routed
       utilization comes to 66 to 71%.
     - medium
     - Core sized from the expected routed cell area, near 36,000 um2, and
       recalibrated at the first placement.
     - utilization in the floorplan check on the routed design
   * - S1
     - V fell back from 65,000 to 10 when an entry it had passed left. C was
       then admitted at 11 while B at 130,000 was live, and D at 195,000
       while C was live. C and D differ by 194,989, negative in 18 bits, and
       D left first.
     - high
     - V takes a result's rank only when it is not behind V in serial order.
     - ``+test=rank_window``
   * - S2
     - winv 14, SHIFT 10 and 72-byte frames give an increment of 0. Every
       packet of flow A is stamped V and flow B at V + 20 never leaves. A
       reset sweep that cleared winv would do this to every flow.
     - high
     - Increment clamped to 1 to 65,535. The sweep writes winv = 256 and
       SHIFT resets to 8.
     - ``+test=rank_window``, ``+test=core_reset``
   * - S3
     - An AHB write is issued while the synchronizer still holds the register
       block in reset. The block does not record it and answers OKAY, so the
       write is lost.
     - medium
     - ``ahb_hreadyout`` high in reset while idle. An address phase in the
       hold is recorded in a flop that the synchronized reset does not
       clear, stalled until release and answered ERROR.
     - ``+test=reset_release``
   * - S4
     - A fabric reset during a weight write clears the payload registers, and
       the core then writes winv = 0 to flow 0. With a toggle request, a
       toggle that returns after the reset is taken as a new request.
     - medium
     - Four-phase request with payload registers that have no reset, copied
       once by the core when it sees the request. After a fabric reset no
       request starts until the acknowledge is low.
     - ``+test=fabric_reset``
