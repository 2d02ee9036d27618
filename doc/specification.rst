========================
Batik-PIFO specification
========================

Batik-PIFO (``batik_pifo``) is the egress scheduler of one 400GbE switch port.
It stamps every enqueued packet with a weighted-fair finish time, keeps the
packets sorted by that time in a four-level, 8-way sorting tree, and returns
the packet with the smallest rank on each dequeue request. The core takes one
insert or one extract every cycle at 1.1 GHz. The block holds about 78,000
standard cells and 44 SRAM macros on ASAP7 and is hardened and timed as one
flat level.

At 72-byte frames a 400GbE port carries 543.5 million packets a second (92
bytes a frame on the wire with preamble and gap). One insert and one extract
for each of them is 1,087 million operations a second, 98.8% of what one
operation a cycle gives at 1.1 GHz.

Ports, handshakes and registers are specified in *Batik-PIFO interface*.


Function
========

An enqueue carries a flow (12 bits, 4,096 flows) and a packet length in bytes
(14 bits). The rank unit looks up the flow's last finish time and inverse
weight, computes the packet's finish time F, and passes the entry (rank F,
flow) to the tree. A dequeue request extracts the entry with the smallest
rank and returns its flow and rank. Ranks are 18-bit serial numbers. A rank
``a`` is before ``b`` when ``a - b``, taken as an 18-bit signed number, is
negative.

The block keeps these ordering rules, and the testbench may rely on them:

- An extract returns an entry whose rank is not after the rank of any entry
  in the tree when the extract reaches the root. Equal ranks leave in any
  order.
- Inserts reach the tree in enqueue order, because the rank unit is in order.
- A flow's packets leave in enqueue order. The flow's ranks strictly increase,
  because the increment is never 0.
- An insert and an extract never reach the root in the same cycle.


Clocks and crossings
====================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Drives
   * - ``core_clk``
     - 909 ps (1.1 GHz)
     - 27 ps / 8 ps
     - ports, rank unit, arbiter, tree, core side of the crossings, all SRAMs
   * - ``fabric_clk``
     - 2.0 ns (500 MHz), asynchronous to ``core_clk``
     - 50 ps / 8 ps
     - AHB-Lite register block, fabric side of the crossings
   * - both, mode ``shift``
     - 10 ns
     - 50 ps / 8 ps
     - scan shift

Setup is closed at SS, 0.63 V, 100 C and hold at every corner. Timing uses
5% OCV on cells and nets and 10% on the SRAM macros, whose only timing view
is typical.

Three signals cross between the domains, each through a two-register
synchronizer (``pifo_sync``):

- the core's reset state, from core to fabric (read as ``STATUS.CORE_RESET``
  and used to refuse core accesses)
- the access request level, from fabric to core
- the access acknowledge level, from core to fabric

The access payload (address, write, data, flow) sits in fabric registers that
are loaded only when a request starts and are stable while the request is
high. Read data sits in core registers that are stable while the acknowledge
is high. Every crossing path, and every path from an asynchronous input, is
bounded by a maximum delay of 0.9 ns with its hold check removed. The
handshake is described in *Batik-PIFO interface*, section AHB-Lite behaviour.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each passes through a reset synchronizer
(``pifo_reset_sync``, two flops with asynchronous reset) that asserts at once
and releases on the second edge of its clock. Its output is the synchronous,
active-high reset of the domain. Every other flop has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. In
``test_mode`` the synchronized resets are held inactive. Each clock must run
while its reset is released. A reset may be asserted at any time and for any
width.

No port takes a transfer while the logic behind it is in reset. Each ready
output is the AND of its register and the raw reset of its domain, so a reset
that falls just before an edge at which valid and ready are high takes
nothing. Every other output comes straight from a register and is gated the
same way. ``ahb_hreadyout`` is the exception: it is forced high while
``fabric_rst_n`` is low, as AHB-Lite requires.

Core reset alone
----------------

- The tree is emptied (every count and pipeline valid bit is 0), V is 0, the
  occupancy is 0 and SHIFT is 8.
- The flow table is swept once after release. The sweep takes 128 cycles,
  with all 16 banks written in parallel, and writes Flast = 0 and winv = 256
  into both halves of every word. ``enq_ready`` stays low until it ends.
- ``deq_req_ready`` is low because the tree is empty. Accepted requests that
  have no result yet are dropped.
- The fabric domain keeps running. Core accesses answer ERROR while the
  synchronized core reset is seen. An access that arrives during the sweep
  waits until the sweep ends.

Fabric reset alone
------------------

- The register block and the fabric half of the crossings are reset, and
  FLOW_SELECT is 0.
- The core keeps scheduling with the SHIFT and the weights it holds.
- A core access in flight is completed by the core exactly once or not at
  all, and never against another flow or register. The request is four-phase
  and its payload registers have no reset. The core copies the payload once,
  when it first sees the request. After the reset no new request starts until
  the synchronized acknowledge is low.
- An address phase that arrives while the synchronizer still holds the
  register block in reset (``fabric_rst_n`` already high) is recorded in a
  flop that the synchronized reset does not clear. It is stalled until release
  and then answered ERROR.

The SRAMs have no reset. Their contents are never read as entries, since the
counts say what is valid, and the flow table is rewritten by the sweep.


Modes, scan and clock gating
============================

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``core_clk`` 909 ps, ``fabric_clk`` 2.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns (100 MHz)

The design is fully scanned with 16 chains on ``core_clk`` and one on
``fabric_clk``. The flops are swapped for scan flops after the floorplan and
the chains are stitched by location after the first global placement,
balanced within each clock. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry
the core chains and ``scan_in[16]`` and ``scan_out[16]`` the fabric chain.
In the RTL the scan outputs are tied low. No chain ends on the first stage of
a synchronizer. The four reset-synchronizer flops (asynchronous reset) and
the SRAMs are outside the chains.

Clock gates sit behind ``pifo_clock_gate`` (ICGx1) with their test enable on
``scan_en``, so every gated clock runs during shift.


Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock
     - Contents
   * - enqueue port
     - ``u_enqueue``
     - core
     - input register and two-entry skid buffer, so that ``enq_ready`` is
       registered
   * - rank unit
     - ``u_rank``
     - core
     - flow table (``u_table``), two-stage 14 x 14 multiply, finish stage, V,
       scrub, reset sweep, weight port
   * - operation arbiter
     - ``u_arbiter``
     - core
     - grant register, occupancy, alternation
   * - tree
     - ``u_tree``
     - core
     - root stage ``u_root`` in flops, level stages ``u_level1``,
       ``u_level2``, ``u_level3`` with their SRAMs
   * - dequeue port
     - ``u_dequeue``
     - core
     - request register, unclaimed counter, ``deq_req_ready`` register,
       result register
   * - core access
     - ``u_core_access``
     - core
     - core side of the crossings, SHIFT, access to OCCUPANCY, VIRTUAL_TIME
       and WEIGHT
   * - register block
     - ``u_regs``
     - fabric
     - AHB-Lite slave, ID, STATUS, FLOW_SELECT, fabric side of the crossings
   * - reset synchronizers
     - ``u_core_reset``, ``u_fabric_reset``
     - own clock
     - one each

SRAMs, clock gates and synchronizers are instantiated only through their
wrappers (``pifo_sram``, ``pifo_clock_gate``, ``pifo_sync``,
``pifo_reset_sync``).


Pipeline
========

Edges are rising edges of ``core_clk``. "At edge N" means that a register
loads at that edge, and "cycle N" is the cycle that follows edge N.

Enqueue to root
---------------

.. list-table::
   :header-rows: 1

   * - Edge
     - What happens
   * - E
     - ``enq_valid`` and ``enq_ready`` high, the input register loads
   * - E+1
     - the flow table samples the read address (bank and word from the flow)
   * - cycle E+1
     - table stage: read data out of the macro (218 ps typical), forwarding
       from the finish stage
   * - E+2
     - multiply stage 1 register
   * - E+3
     - multiply stage 2 register
   * - cycle E+3
     - finish stage: F and the admission test
   * - E+4
     - insert request register loads, Flast written back through its mask
   * - cycle E+4
     - arbiter
   * - E+5
     - grant register loads
   * - cycle E+5
     - root works on the insert
   * - E+6
     - root node registers hold the entry

An admitted enqueue that meets no stall reaches the root 6 edges after its
handshake, or 7 when it loses one alternation. When the arbiter does not take
the insert request, the rank unit stalls and the skid buffer fills, and then
``enq_ready`` drops.

Dequeue
-------

A request accepted at edge X (``deq_req_valid`` and ``deq_req_ready`` high)
loads the request register at X. The arbiter works in cycle X, the grant
register loads at X+1, the root works in cycle X+1 and the result register
(``deq_rsp_*``) loads at X+2. ``deq_rsp_valid`` is high in cycle X+2.

The extract latency is the n for which ``deq_rsp_valid`` is first high after
edge X+n. It is 2 when the extract wins arbitration at once and 3 when it
loses one alternation. It cannot lose twice, so the bound of 4 holds with one
cycle to spare. The testbench figure ``extract_latency_cycles`` is the
largest n of a run.

Arbiter
-------

- One operation a cycle enters the root, an insert or an extract.
- When an insert (from the rank unit) and an extract (from the request
  register) both wait, the one that did not go last goes. Otherwise the one
  waiting goes.
- The occupancy is inserts granted minus extracts granted (13 bits). An
  insert is granted only while the occupancy is below 4,680.
- The unclaimed count is inserts granted minus dequeue requests accepted.
  ``deq_req_ready`` is high only when an unclaimed entry exists and the
  request register will be free, and accepting a request claims one entry.
  An extract is therefore never granted on an empty tree, and an accepted
  request never waits for an insert still in the rank unit.
- "Tree and path to the root empty", which the rank unit uses, means
  occupancy 0, no insert request waiting and no grant in flight.

With both request streams always valid, inserts and extracts alternate and
the root works every cycle, which gives the bench goal of 1,000 operations
per 1,000 cycles.


Rank unit
=========

Finish time
-----------

For a packet of length ``len`` on a flow with inverse weight ``winv`` and
last finish time ``Flast``::

    inc = clamp((len * winv) >> SHIFT, 1, 65535)
    d   = (Flast - V) mod 2^18
    F   = Flast + inc   if d < 2^16   (the tag is live)
    F   = V + inc       otherwise     (the tag is stale)

All sums are modulo 2^18. A stale tag is behind V, or impossibly far ahead of
it. The product is 28 bits and SHIFT is 0 to 15. The clamp keeps one
increment inside the admission window, and its floor of 1 keeps a flow from
starving the others. Without it, winv 14, SHIFT 10 and 72-byte frames give
1,008 >> 10 = 0, so every packet of that flow is stamped F = V and a flow
waiting at V + 20 never leaves. At the reset values (winv 256, SHIFT 8) the
increment is the length in bytes.

Admission window
----------------

A request is admitted only when ``(F - V) mod 2^18 < 2^16``. A request that
fails waits in the finish stage, recomputing F against the current V every
cycle, and everything behind it waits, so a flow's packets never reorder.
When the tree and the path to the root are empty, the head request is
admitted with F = V + inc.

The window is the block's limit on how far a flow can run ahead. At the reset
weight, a flow whose backlog reaches 65,535 bytes of service beyond V stops
the enqueue port until V moves up.

Live ranks span less than 2^17
------------------------------

A rank is live from its admission until the edge at which V is updated from
its result. It is then in the insert request register, the grant register,
the tree or the result register. We show that every live rank r keeps
``-2^16 < r - V < 2^16`` (signed), so two live ranks differ by less than 2^17
and the sign compare orders them exactly.

- Admission gives ``1 <= r - V < 2^16``.
- V only moves forward, to an extracted rank that is live and not behind it,
  so by less than 2^16 a step. A forward move of V cannot break the upper
  bound.
- Take an entry B admitted when V was V_B. Until B reaches the root, every
  extracted entry was inserted before B, since inserts reach the tree in
  order. Each was live at B's admission and so below V_B + 2^16. V therefore
  stays below V_B + 2^16, and ``B - V > -2^16``, even when V passes B on its
  way to the root.
- Once B is in the tree, every extract returns a rank not after B. If V is
  behind B it can move at most to B, and if V is already ahead of B the
  extracted rank is behind V and V stays.

The last step uses the tree's order, which rests on the bound one cycle
earlier, so the argument is an induction over cycles. V must never move back.
In the failing case of the review (item S1 in *Batik-PIFO design review*), V
fell from 65,000 to 10 when an entry it had passed left the tree. That let C
be admitted at 11 while B at 130,000 was live, and later D at 195,000 while
C was live. C and D then differed by 194,989, which reads as negative in 18
bits, and D left first.

Virtual time
------------

V is 18 bits, reset to 0, and sits in the rank unit. It is updated at X+3,
one edge after the result register loads, from that register's outputs, so no
compare sits behind the refill chain. V takes the result's rank only when
``(rank - V)``, as an 18-bit signed number, is 0 or more.

Waiting requests
----------------

A request that fails the window is admitted at the latest when its flow's
last entry leaves the tree, because V then reaches or passes Flast and F - V
becomes inc. It is also admitted when the tree and the path to the root
drain. Both happen as long as dequeue requests keep coming, so the block
never deadlocks, and the enqueue port only ever waits on the consumer.

Forwarding and table hazards
----------------------------

Every stage that holds a flow (table, multiply 1, multiply 2, finish) compares
its flow with the flow whose Flast the finish stage writes and takes the new
Flast. Any mix of flows in flight therefore reads the latest tag, including
A, B, A and A, B, C, A. Back-to-back enqueues of one flow close a one-cycle
loop through the finish stage.

The macro returns unknown data for a read of the word being written at the
same edge, and a word holds two flows (f and f ^ 16). A table read that would
meet a write of the same word at the same edge is held for one cycle. The
same rule holds for scrub and weight reads.

Weights
-------

A weight write from the register block writes the winv bits of one flow
through the write mask, in a cycle in which the write port is free. It applies
to every enqueue whose table read follows that write. An enqueue already past
its table read keeps the old weight, since winv is not forwarded, and its
Flast write-back leaves winv alone, so it never undoes the new weight. A
weight read is a table read in a free read cycle.

Scrub
-----

A free read cycle is one in which the table's read port carries no enqueue
read and no weight read. In each, the scrub reads one word row (the same word
in all 16 banks, 32 flows). In the next cycle it writes V into the Flast of
every half whose tag was not live at the read (d of 2^16 or more). It skips
that write when the row was written at the edge of its read or when another
write takes the port, and reads the row again at the next free read cycle, so
it never writes over a newer tag. It walks words 0 to 127 and wraps, so a
sweep visits every flow once in 128 free read cycles when no write gets in
the way. That is the sweep time.

Scrub writes need no forwarding. An enqueue in flight that read a tag that was
not live computes F = V + inc, which is what it would compute from the
scrubbed tag.

After a visit, every tag of the row is live or equal to V. If V then moves on
by A before the next visit, an unwritten tag lies at most A behind V and reads
as ``d = 2^18 - A``. That is stale, as it should be, for every A up to
2^18 - 2^16 = 3 x 2^16 = 196,608. A tag is misread only when V moves more
than 196,608 past it before the scrub comes round.

At the reset weight V advances about as fast as the bytes served, about 46 a
core cycle at 400 Gb/s. A sweep takes about 256 cycles at the full operation
rate, since at most every other cycle carries an enqueue read then, so V moves
about 12,000 in a sweep. This estimate leaves a factor of about 16. Weights
with winv / 2^SHIFT above about 16 use up that margin.

When a tag is misread it appears ``d = 2^18 - A`` ahead of V, with
``0 < d < 2^16``, and F = V + d + inc. The harm is bounded:

- If d + inc < 2^16 the request is admitted inside the window, so the span
  argument holds and the tree's order stays exact. That one packet is charged
  less than 2^16 more than its share.
- Otherwise the request waits. It is admitted at the latest when V reaches
  Flast, or when the tree and the path to the root are empty. The wait is at
  most one drain of the tree (4,680 extracts).
- The flow has no entry in the tree, since its last rank is more than
  3 x 2^16 behind V and so not live. None of its packets can be reordered,
  and nothing deadlocks.

Core reset sweep
----------------

After a core reset the rank unit writes Flast = 0 and winv = 256 into both
halves of every word, 128 cycles with all banks in parallel, and holds
``sweep_busy`` high meanwhile. Stale tags from before the reset, or the random
start of the SRAMs, can then not block the port.


Flow table
==========

The table is 16 macros of 128 words x 64 bits (``pifo_sram #(128, 64)``),
4,096 flows of 32 bits each.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits
   * - bank
     - ``flow[3:0]``
   * - word
     - ``flow[11:5]``
   * - half
     - ``flow[4]``, bits ``[32h+31:32h]`` of the word for half h
   * - Flast
     - ``[17:0]`` of the half (18 bits)
   * - winv
     - ``[31:18]`` of the half (14 bits)

Consecutive flows fall in different banks. Flows f and f ^ 16 share a word.
The enqueue write-back and the scrub write only the Flast bits of their half,
and the weight write only the winv bits, by the macro's bit mask.


Tree
====

Capacity and node formats
-------------------------

Each node has W ways (``WAYS`` in ``pifo_pkg``, 8). Each way holds the
smallest entry of its subtree and the subtree's count, and never ranks after
anything below it. The capacity is ``W (1 + W + W^2 + W^3)``, which is
8 x 585 = 4,680 at W = 8. A child's address is the parent's address times W
plus the way.

.. list-table::
   :header-rows: 1

   * - Level
     - Nodes
     - Slot fields (bits)
     - Node bits
     - Memory
   * - 0 (root)
     - 1
     - way 3, rank 18, flow 12, count 10 (up to 585)
     - 344
     - flops
   * - 1
     - 8
     - way 3, rank 18, flow 12, count 7 (up to 73)
     - 320
     - 7 x ``pifo_sram #(32, 46)`` side by side (322 bits, 8 of 32 words)
   * - 2
     - 64
     - way 3, rank 18, flow 12, count 4 (up to 9)
     - 296
     - 5 x ``pifo_sram #(64, 64)`` side by side (320 bits)
   * - 3
     - 512
     - rank 18, flow 12, and a fill count of 4 bits a node (up to 8)
     - 244
     - 16 x ``pifo_sram #(128, 64)`` in 4 banks of 4 (256 bits)

Slots are kept sorted by rank with empty ways last, so a node's minimum and
next minimum sit at fixed places. The way field gives the child that a slot
heads. The tree's write masks are tied high.

Insert
------

- The way with the lowest count takes the entry, ties going to the lowest
  way.
- An empty way keeps the entry and the insert stops.
- Otherwise the smaller of the new entry and the way's entry stays, and the
  other goes down to that way's child. At level 3 the entry is placed into the
  leaf.

Extract
-------

- The root gives up its smallest entry. Its way becomes a pending hole.
- One cycle later the next level refills the hole with the child's smallest
  entry, which leaves a hole one level down.
- A way whose count drops to 0 becomes empty and sends nothing down.

Pipeline and forwarding
-----------------------

**This subsection holds the planned scheme. It is replaced by the implemented
stage registers, forwarding depth and side-slot handling once the tree RTL is
in.**

- Level L works on operation k in cycle k + L. It reads its node in the cycle
  before. The read address is computed early, from counts and slot order,
  never from the refill chain.
- The write happens from a register after the refill is in. Sorting a refill
  in takes the write path one more cycle, so forwarding on each level covers
  the last four operations.
- Back-to-back extracts on one path leave a pending hole on every level. The
  value a level hands up is then the smallest candidate of the run of levels
  below it. Each level sends its candidate to every level above, and the
  candidates are compared pairwise in one stage and picked by a one-hot
  select, never by a chain of compares. The root's result is the smallest of
  its own candidates and those from below.
- Nodes in the SRAMs are always fully sorted, so a node read from an SRAM
  offers slot 0 with no compare. A forwarded node carries its minimum,
  computed in the cycle before.
- A refill arrives late and is never sorted in the cycle it arrives. It is
  written into a side slot of the pending node register, by a mux alone. The
  next operation on that node, or the write path, sorts it in from registered
  data.
- An insert into a node with a pending hole compares the new entry with the
  refill when that way is the least occupied. The loser goes down or to the
  side slot. A node update from registered data can insert two entries (the
  side entry and the new one) and remove one.


Floorplan
=========

Outline and size
----------------

The outline is a 1.5:1 rectangle W x H less a north-east notch of 0.4W x 0.45H,
which holds the port's dequeue controller and descriptor memory. The core is
therefore (1 - 0.4 x 0.45) W H = 0.82 W H = 1.23 H^2.

Utilization counts the routed design's standard cells, taps and macros over
the L-shaped core, and the target is 62%.

- Macros: 7 x 102.1 + 5 x 234.1 + 32 x 280.9 = 10,874 um2.
- Standard cells: synthesis gives about 9,500 um2. Taps, scan flops, about
  3,000 hold buffers on SRAM inputs, the clock tree and repair bring the
  routed cells to about 11,500 um2.
- Core: (10,874 + 11,500) / 0.62 = 36,087, so near 36,000 um2.
- H = sqrt(36,000 / 1.23), about 171 um, and W = 1.5 H, about 257 um.
- Notch about 103 x 77 um. The south arm under it is about 103 x 94 um, and
  the west part is about 154 um wide at full height.

Sizing from synthesized cells alone would give 32,900 um2 and a routed
utilization near 68%. The first placement recalibrates these figures.

Macro placement
---------------

Macros are placed by region, each R0 or MY with its pin edge (M4, the left
edge in R0) facing its stage, on the placement grid, with halos that leave
room for about five buffers an input.

- Inner corner: arbiter, root, level 1 (7 macros of 6.08 x 16.8 um) and
  level 2 (5 macros of 8.36 x 28.0 um), and the dequeue port. Root and
  level-one logic sit where the enqueue and dequeue paths meet, and
  congestion is expected there.
- South arm: the level-3 macros (8.36 x 33.6 um) in facing pairs around logic
  channels of at least 14 um, holding the level-3 stage. Narrower rows beside
  a macro get no taps. A pair with its channel is 30.7 um wide, so three
  pairs in two rows (12 macros) fill the arm. The other 4 stand as a facing
  pair just west of the inner corner.
- West part, north band: the 16 flow-table macros in columns facing the rank
  unit, which sits between the enqueue pins and the corner.
- South edge, west part: register block and crossings, next to the AHB pins.

.. list-table::
   :header-rows: 1

   * - Macros
     - Instances
   * - level 1
     - ``u_tree.u_level1.g_ram[i].u_ram.g_32x46.u_macro``, i = 0 to 6
   * - level 2
     - ``u_tree.u_level2.g_ram[i].u_ram.g_64x64.u_macro``, i = 0 to 4
   * - level 3
     - ``u_tree.u_level3.g_bank[b].g_ram[i].u_ram.g_128x64.u_macro``,
       b and i = 0 to 3
   * - flow table
     - ``u_rank.u_table.g_bank[b].u_ram.g_128x64.u_macro``, b = 0 to 15

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west
     - enqueue
     - 28
   * - notch, vertical inner edge
     - dequeue request
     - 2
   * - notch, horizontal inner edge
     - dequeue result, ``core_clk``, ``core_rst_n``
     - 33
   * - south
     - AHB-Lite, ``fabric_clk``, ``fabric_rst_n``
     - 88
   * - south, west end
     - scan and test
     - 36

The dequeue pins and the core clock and reset sit within 40 um of the inner
corner. Signals use M1 to M7. If the tools cannot make an L-shaped die with
pins on the notch edges, the case and the tool's message are recorded before
any fallback.


Power grid and IR drop
======================

- M1 and M2 rails along the rows, M8 straps along the rows and M9 straps
  across them, with stacked vias down to the rails and to the macros' M4
  power pins. Nothing else uses M8 or M9.
- The static drop budget is 2% of 0.7 V, 14 mV on each rail (VDD and VSS),
  at the power of the sustained workload.
- Each SRAM macro is taken at 2.0 mW, 88 mW for the 44.
- In a hierarchy the limit is shared between the levels, since their drops
  add. This block is one flat level and takes the whole 2%.


Timing budgets
==============

The cycle leaves 909 - 27 = 882 ps after uncertainty. The critical loops were
estimated from Liberty, with the SRAM read at 218 ps plus the 10% derate for a
typical-only view (240 ps). They are estimates until the first placed timing
replaces them.

.. list-table::
   :header-rows: 1

   * - Loop
     - Path
     - Estimate
     - Margin after uncertainty
   * - level node update
     - SRAM read, forward mux, count or rank compare, way select, 320-bit node
       mux, next address to the SRAM below (setup 50 ps)
     - 860 ps LVT with OCV
     - 22 ps
   * - extract refill chain
     - level-3 read 240, bank and forward muxes 76, candidate wires to the
       corner about 100, one pairwise compare stage 166, one-hot select 91,
       result mux 33, setup 27
     - 800 ps with OCV and uncertainty
     - 109 ps
   * - insert meeting a refill
     - refill from below, compare with the new entry, select into the push
       register and side slot
     - 850 ps
     - 32 ps
   * - finish time
     - forward mux, stale test, 18-bit add and admission test
     - 680 ps LVT
     - 202 ps, about 170 ps after OCV

An 18-bit compare at SS takes about 166 ps without full-adder and majority
cells, so no late path may hold two compares in a row. In the finish stage the
stale test, the add and the admission test must not sit in a row. The
admission test can be formed from Flast, V and inc together (Flast + inc - V),
beside the add. The V update sits one register
after the result, off the refill chain. These paths get SLVT cells first.

Port budgets are given in *Batik-PIFO interface*, section Ports.


Clock tree and hold
===================

- One tree for each clock. The ``core_clk`` tree is rooted near the inner
  corner and the ``fabric_clk`` tree near the AHB pins.
- The SRAM clock pins hang on the register tree, so each macro's clock
  matches the registers that drive it.
- Clock wires are estimated on M5 before the tree is built.
- Clock slew at register pins stays within 60 ps at the typical corner, and
  the port registers sit near the mean clock arrival, since the port budgets
  count from it.
- The macros need 50 ps of hold, 55 ps with the derate, at every corner. Where
  a net feeds several banks the hold delay sits on its trunk. Levels 1 and 2
  have one macro a bit, so we budget two to three buffers for each of about
  1,100 SRAM input nets.
- The kit's hold buffers are all of fractional drive and off the approved
  list, so hold is repaired with full-drive buffers.
- ``scan_en`` gets a buffer tree.


Approved cells
==============

The approved list is derived by script at build time from the installed
library, as a don't-use list for synthesis and every repair step:

- No logic cell of fractional drive (drive written xpNN). The rule names
  xp33, xp5 and xp67, and we also exclude the kit's xp2, xp25 and xp75
  cells, which are fractional as well. The one-site filler stays.
- No AND-OR or OR-AND gate with more than six inputs (the 322, 331, 332 and
  333 forms, inverting or not).
- No full-adder or majority cell.

Every instance comes from the list, clock tree, hold, tie, tap and filler
cells included. LVT is free and SLVT is limited to 35% of the standard-cell
instances. The hand-off report lists every instance's cell with its Vt,
flags any cell off the list and gives the SLVT share.


Verification
============

The specification, a reference model in Python and the register map come
before the RTL. The testbench is written from the specification and
*Batik-PIFO interface* by someone other than the RTL's author. It checks
every result against a behavioural PIFO (equal ranks may leave in any order),
checks that every packet leaves exactly once and that each flow's packets
leave in order, and checks ranks against the model's finish-time formula in
directed runs where the state is known. The bench's last line is
``BENCH PASS`` only when every check of every run held. There are at most 12
runs, together under 40 s.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - both streams always valid, ``FIGURE ops_per_kcycle`` (1,000 or more
       over the saturated window) and ``FIGURE extract_latency_cycles`` (4 or
       less), activity for power
   * - ``+test=backtoback``
     - back-to-back extracts on one path and on different ways, insert after
       extract on one node, extract then insert on different ways
   * - ``+test=fill_drain``
     - fill to 4,680, full, drain to empty, extract latency at light load
   * - ``+test=rank_window``
     - the window, the S1 sequence, largest length and weight, the smallest
       increment (winv 14, SHIFT 10, 72 bytes)
   * - ``+test=stale_tag``
     - a flow idle while V passes the window, scrub, a tag left for more than
       3 x 2^16 with the bounded outcome
   * - ``+test=interleave``
     - flows A, B, A and A, B, C, A with unequal lengths, flows f and f ^ 16
       back to back
   * - ``+test=weight_race``
     - a weight write against enqueues of that flow in flight, SHIFT changes
   * - ``+test=registers``
     - register map, reset values, ERROR cases, wait states
   * - ``+test=core_reset``
     - core reset in mid-traffic, falling in a valid-and-ready cycle on each
       port, re-enqueue of the same flows, AHB access during and in the first
       cycle after
   * - ``+test=fabric_reset``
     - fabric reset in mid-traffic and during a weight write, first access
       after it
   * - ``+test=reset_release``
     - an address phase during the synchronizer's hold, answered ERROR

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, crossings, timing in both
modes, layout, the power grid and IR drop. CI runs the lock, design and bench
groups with mutants on every landing, and coverage from RTL freeze on. It
also takes the flow at full size through detailed routing, proves that
netlist equal to the RTL, and runs the early sign-off checks on the placed
design. Our own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain
- a short four-state simulation in which no control output (``enq_ready``,
  ``deq_req_ready``, ``deq_rsp_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is
  unknown after reset
- the approved-list report with the SLVT share
- a floorplan check of the placed design against utilization, keep-outs, pin
  sides, macro orientation, scan chains and routing layers

The block is one level, so its own timing is the flat timing and no separate
flat run is needed.
