====================
Batik-PIFO interface
====================

``batik_pifo`` has three interfaces on ``core_clk`` (enqueue, dequeue request
and dequeue result), an AHB-Lite slave on ``fabric_clk``, a clock and reset
for each domain, and scan. Core ports are sampled and driven at the rising
edge of ``core_clk`` and AHB ports at the rising edge of ``fabric_clk``. The
internal pipeline behind these ports is described in *Batik-PIFO
specification*, section Pipeline.


Ports
=====

Budgets are the delays outside the block, as input or output delay against
the port's clock, in mode ``func`` unless stated. Minimum delays are 0. Every
input is driven by a BUFx2 cell and every output drives 4 fF. Edges are those
of the L-shaped outline (*Batik-PIFO specification*, section Floorplan).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget
   * - ``core_clk``
     - in
     - 1
     - (909 ps)
     - notch, south-facing inner edge
     -
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - notch, south-facing inner edge
     - 0.9 ns maximum delay
   * - ``fabric_clk``
     - in
     - 1
     - (2.0 ns)
     - south
     -
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - south
     - 0.9 ns maximum delay
   * - ``enq_valid``
     - in
     - 1
     - core
     - west
     - 455 ps
   * - ``enq_ready``
     - out
     - 1
     - core
     - west
     - 455 ps
   * - ``enq_flow``
     - in
     - 12
     - core
     - west
     - 455 ps
   * - ``enq_len``
     - in
     - 14
     - core
     - west
     - 455 ps
   * - ``deq_req_valid``
     - in
     - 1
     - core
     - notch, west-facing inner edge
     - 364 ps
   * - ``deq_req_ready``
     - out
     - 1
     - core
     - notch, west-facing inner edge
     - 364 ps
   * - ``deq_rsp_valid``
     - out
     - 1
     - core
     - notch, south-facing inner edge
     - 364 ps
   * - ``deq_rsp_flow``
     - out
     - 12
     - core
     - notch, south-facing inner edge
     - 364 ps
   * - ``deq_rsp_rank``
     - out
     - 18
     - core
     - notch, south-facing inner edge
     - 364 ps
   * - ``ahb_hsel``
     - in
     - 1
     - fabric
     - south
     - 900 ps
   * - ``ahb_haddr``
     - in
     - 12
     - fabric
     - south
     - 900 ps
   * - ``ahb_htrans``
     - in
     - 2
     - fabric
     - south
     - 900 ps
   * - ``ahb_hwrite``
     - in
     - 1
     - fabric
     - south
     - 900 ps
   * - ``ahb_hsize``
     - in
     - 3
     - fabric
     - south
     - 900 ps
   * - ``ahb_hwdata``
     - in
     - 32
     - fabric
     - south
     - 900 ps
   * - ``ahb_hready``
     - in
     - 1
     - fabric
     - south
     - 900 ps
   * - ``ahb_hreadyout``
     - out
     - 1
     - fabric
     - south
     - 900 ps
   * - ``ahb_hrdata``
     - out
     - 32
     - fabric
     - south
     - 900 ps
   * - ``ahb_hresp``
     - out
     - 1
     - fabric
     - south
     - 900 ps
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - south, west end
     -
   * - ``test_mode``
     - in
     - 1
     - static in each mode
     - south, west end
     -
   * - ``scan_in``
     - in
     - 17
     - [15:0] core, [16] fabric
     - south, west end
     - 3 ns in ``shift``
   * - ``scan_out``
     - out
     - 17
     - [15:0] core, [16] fabric
     - south, west end
     - 3 ns in ``shift``

The dequeue pins and the core clock and reset stand on the notch's inner
edges, facing the port's dequeue controller (*Batik-PIFO specification*,
section Pins). ``scan_en`` and ``test_mode`` are 0 in ``func`` and 1 in
``shift``, where both clocks run at 10 ns. ``scan_out`` is tied low until
the chains are stitched.


Enqueue
=======

An enqueue transfer happens at every ``core_clk`` edge at which ``enq_valid``
and ``enq_ready`` are both high. ``enq_flow`` (0 to 4,095) and ``enq_len``
(bytes, 0 to 16,383) are sampled at that edge only. The block places no rule
on ``enq_valid`` while ``enq_ready`` is low.

``enq_ready`` comes from a register and is forced low while ``core_rst_n`` is
low. Behind it sits a two-entry skid buffer, so ``enq_ready`` can stay high in
consecutive cycles and drops only after the rank unit has stalled. It is low:

- while ``core_rst_n`` is low
- after release, until the flow table sweep ends, which is no earlier than the
  130th ``core_clk`` edge after ``core_rst_n`` rises (two synchronizer edges
  and 128 sweep cycles) and no later than the 134th when nothing else holds
  it low
- when the skid buffer is full, because a request waits on the admission
  window, the arbiter gave the extract its turn, the tree holds 4,680
  entries, a WEIGHT access holds the flow table, or a table read was held
  behind a WEIGHT write (section Where requests meet, Flows that share a
  table word)

Every accepted enqueue is inserted into the tree exactly once unless a core
reset intervenes. An admitted enqueue that meets no stall reaches the root 7
edges after its transfer.


Dequeue
=======

A dequeue request is taken at every ``core_clk`` edge at which
``deq_req_valid`` and ``deq_req_ready`` are both high. Call that edge X.

``deq_req_ready`` comes from a register and is forced low while
``core_rst_n`` is low. In the cycle that ends at edge N it is high when the
inserts whose grant has loaded by edge N-1 outnumber the requests accepted
by edge N-1, and at most one request accepted by edge N-1 has no grant
loaded by edge N-1. Requests can be taken in consecutive cycles.

Each accepted request produces exactly one result, in request order, unless a
core reset intervenes. The result has no ready, so the consumer takes every
result. ``deq_rsp_valid`` is high for one cycle per result, and results can
come in consecutive cycles. ``deq_rsp_flow`` and ``deq_rsp_rank`` carry the
entry while ``deq_rsp_valid`` is high and have no meaning otherwise. The rank
is the entry's finish time, an 18-bit serial number.

Extract latency
---------------

The extract latency of a request taken at edge X is the n for which
``deq_rsp_valid`` is first high after edge X+n. It is 2 when the extract is
granted in the cycle after X and 3 when it loses one alternation to an
insert. A request taken while an earlier one still waits for its grant can
wait one more cycle, which gives 4. The specified bound is 4. The testbench
reports the largest n of a run as ``FIGURE extract_latency_cycles``.

Throughput
----------

The root takes one insert or one extract every cycle. With both streams
always valid and entries in the tree, inserts and extracts alternate, so each
stream moves one transfer every two cycles and the block does 1,000
operations in 1,000 cycles. With requests always valid and no enqueues, a
request is taken and an extract made every cycle until the tree is empty.


Registers
=========

The register block is an AHB-Lite slave with a 12-bit address and 32-bit
words. Reserved bits read 0 and writes to them are ignored.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset value
     - Domain
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5049_4608 (constant)
     - fabric
     - [31:8] 0x504946, [7:0] ways per node (8)
   * - 0x004
     - STATUS
     - RO
     - the core's state
     - fabric
     - [0] CORE_RESET, 1 while the core domain is in reset and for a short
       time after (section Resets), as seen through the synchronizer
   * - 0x008
     - SHIFT
     - RW
     - 0x8 (core reset)
     - core
     - [3:0] right shift of the finish-time increment
   * - 0x00C
     - FLOW_SELECT
     - RW
     - 0x000 (fabric reset)
     - fabric
     - [11:0] flow that WEIGHT addresses
   * - 0x010
     - WEIGHT
     - RW
     - 0x100 for every flow (core reset)
     - core, flow table
     - [13:0] inverse weight winv of flow FLOW_SELECT
   * - 0x014
     - OCCUPANCY
     - RO
     - 0x0000 (core reset)
     - core
     - [12:0] entries in the tree, inserts granted minus extracts granted
   * - 0x018
     - VIRTUAL_TIME
     - RO
     - 0x00000 (core reset)
     - core
     - [17:0] virtual time V
   * - 0x01C
     - SCRUB_STATUS
     - R/W1C
     - 0x0 (core reset)
     - core
     - [0] LATE, set by a scrub overrun, cleared by writing 1
   * - 0x020
     - REVISION
     - RO
     - 0x0000_0160 (constant)
     - fabric
     - [15:8] major release (1), [7:4] minor release (6), [3:0] metal
       revision (0)

ID and REVISION are constants. A core reset leaves STATUS and FLOW_SELECT
alone, and a fabric reset leaves SHIFT, WEIGHT, OCCUPANCY, VIRTUAL_TIME and
SCRUB_STATUS alone.

The finish-time increment of a packet is
``clamp((len * winv) >> SHIFT, 1, 65535)``, so a WEIGHT of 0 gives the
smallest increment, 1. OCCUPANCY, VIRTUAL_TIME and SCRUB_STATUS are read at
one core cycle while the core serves the access, and they move on with
traffic.

LATE is set by every scrub overrun event (*Batik-PIFO specification*,
section Scrub overrun) and stays set until a write with bit 0 set clears
it. Writing 0 changes nothing and a read has no side effect. The event
repeats in every cycle from the one in which V has moved 2^17 past the
monitor's reference, counted without wrapping however far V moves, until
V has moved more than 2^16, and at most 2 x 2^16, past its value in the
last such cycle. A clearing write sticks
only once that has passed, so no clearing write sticks while V stands still
after an overrun.

REVISION gives the release of the block. The major and minor releases change
only with a release on every layer, and the metal revision with a change of
the metal layers alone. Up to release 1.2 the offset 0x020 was unmapped and
answered ERROR, so software tells the releases apart by reading REVISION.
It is served in the fabric domain like ID and needs no core access, so it
answers in every state of the core, also while STATUS.CORE_RESET is 1.


AHB-Lite behaviour
==================

An address phase is taken at a ``fabric_clk`` edge with ``ahb_hsel`` high,
``ahb_htrans`` NONSEQ or SEQ and ``ahb_hready`` high. IDLE and BUSY get an
OKAY with no wait state. There is no burst port, and a SEQ transfer is served
like a NONSEQ one.

- Only word accesses are served (``ahb_hsize`` = 2).
- The nine offsets of the map, 0x000 to 0x020, are decoded from the whole
  of ``ahb_haddr[11:0]``. Every other address, including 0x024 and above
  and one with ``ahb_haddr[1:0]`` not 0, is unmapped.
- SHIFT, WEIGHT, SCRUB_STATUS and reads of OCCUPANCY and VIRTUAL_TIME are
  core accesses.
  ``ahb_hreadyout`` is low in the data phase until the core acknowledges,
  at least two wait states. The number of wait states is not fixed, and the
  testbench must accept any number.
- A WEIGHT access also waits for the flow table. Enqueue reads of the table
  pause meanwhile, so it waits only for the table writes already under way.
- ``ahb_hresp`` is 0 for OKAY and 1 for ERROR. An ERROR response is two
  cycles, ``ahb_hreadyout`` low with ``ahb_hresp`` high and then both high.
  Wait states with ``ahb_hresp`` low may come first.
  A write answered ERROR leaves no effect. A core write cut off by a core
  reset is undone by that reset.
- ``ahb_hrdata`` is valid in the last cycle of an OKAY read and has no meaning
  otherwise.
- Outside its own data phases the block drives ``ahb_hreadyout`` high and
  ``ahb_hresp`` low.

Every access ends in one of these ways:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Response
   * - core access while the core runs
     - wait states until the acknowledge, then OKAY
   * - ID, STATUS, FLOW_SELECT or REVISION
     - OKAY with no wait state. A FLOW_SELECT read right after its write
       returns the new value.
   * - write to ID, STATUS, OCCUPANCY, VIRTUAL_TIME or REVISION
     - OKAY with no wait state. The write is ignored and makes no core
       access.
   * - size other than a word, unaligned or unmapped address
     - ERROR
   * - core access while STATUS.CORE_RESET is 1
     - ERROR, and no request is made. ID, STATUS, FLOW_SELECT and
       REVISION still answer normally.
   * - ``core_rst_n`` falls while a core access waits
     - ERROR, or OKAY when the acknowledge was seen first. ERROR wins a tie.
       Any effect of the access is wiped by the reset (SHIFT = 8, LATE = 0
       and the table sweep).
   * - core access in the first cycle after the core reset ends
     - ERROR, because STATUS.CORE_RESET still reads 1 (section Resets). Once
       it reads 0, core accesses wait out the table sweep and end OKAY. ID,
       STATUS, FLOW_SELECT and REVISION answer at once.
   * - ``fabric_rst_n`` falls during an access
     - no response. The core completes a core access in flight exactly once,
       with its own copy of the payload, or not at all, and never
       acknowledges it to a newer request. FLOW_SELECT returns to 0.
   * - address phase while the synchronizer still holds the register block
       in reset (``fabric_rst_n`` already high)
     - ``ahb_hreadyout`` low until release, then ERROR. No register is
       written and no request is made.
   * - core access in the first cycle after the fabric reset ends
     - waits until the synchronized acknowledge is low (at least two cycles),
       then OKAY. ID, STATUS, FLOW_SELECT and REVISION answer at once.
   * - any cycle while ``fabric_rst_n`` is low
     - ``ahb_hreadyout`` forced high and ``ahb_hresp`` forced low

Core accesses cross by a four-phase request and acknowledge. Only one access
is on the bus at a time, so core accesses never overlap.

- The fabric side holds a request flop and payload flops (target, write,
  data[13:0] and flow). The payload flops have no reset and load only at the
  edge at which a request starts.
- A request starts when the synchronized acknowledge and the synchronized
  core reset state are both low. When the core reset state is high instead,
  the access gets ERROR and no request is made.
- The core copies the payload once, when it first sees the request, and
  serves it once the table sweep is over. SHIFT, OCCUPANCY, VIRTUAL_TIME and
  SCRUB_STATUS are served at once and WEIGHT through the rank unit's weight
  port. The core then raises the acknowledge until the request drops. Its
  read-data flops have no reset and are stable while the acknowledge is
  high.
- The three synchronizers (request into the core, acknowledge and core reset
  state into the fabric) reset to 1. The request synchronizer's reset value
  keeps a short core reset from serving a request raised before it.
- The core's reset state is a flop held high for 16 core cycles after the
  synchronized core reset releases, so the fabric sees even a short core
  reset.
- After a core reset the core must see the request low before it serves
  again.


Where requests meet
===================

Equal ranks
  Entries with equal ranks leave in any order. The testbench accepts any
  order among them.

Packets of one flow
  They leave in enqueue order. Their ranks strictly increase.

Insert and extract in one cycle
  The root takes one of them a cycle. When both wait, the one that was not
  granted last goes, so neither waits more than one cycle for the other. An
  extract sees an entry exactly when the entry's insert is granted before
  the extract ("sees" means the entry is in the tree when the extract
  reaches the root). Let I be the edge at which the entry's insert request
  loads (E+5 for an enqueue taken at E and admitted at once) and the tree be
  below 4,680 entries. Then:

  - An extract taken at I-2 or earlier does not see the entry.
  - An extract taken at I-1 or I while an earlier request still waits for
    its grant sees it.
  - An extract taken at I-1 with no other request waiting does not see it.
  - An extract taken at I with no other request waiting sees it exactly when
    the last grant before its arbitration went to an extract.
  - An extract taken after I sees it.

Two dequeue requests and one entry
  The first request taken claims the entry, and ``deq_req_ready`` stays low
  until another insert's grant has loaded. A request is never taken without
  an entry to claim, so an extract never meets an empty tree and never waits
  for an insert.

Weight write against an enqueue of that flow in flight
  An enqueue taken after the WEIGHT write's OKAY uses the new weight.
  Enqueues of that flow taken earlier may use either weight, and once one of
  them has used the new weight every later one does. The Flast write-back of
  an enqueue never undoes a weight.

SHIFT write against enqueues in flight
  The same rule holds. Enqueues taken after the OKAY use the new SHIFT,
  earlier ones may use either, and the change is seen in enqueue order.

Write then read of one register
  A read that follows a write to the same register returns the written value,
  even when its address phase overlaps the write's data phase. A WEIGHT access
  uses the FLOW_SELECT of every earlier write, including one directly before
  it. SCRUB_STATUS is the exception: a read after a clearing write returns
  LATE as it stands when the read is served.

Scrub overrun and a clearing write in one cycle
  When the core serves a write of 1 to SCRUB_STATUS in a cycle with an
  overrun event, LATE stays set. A read served in such a cycle returns the
  value before the event, and a later read returns 1.

Reset during a SCRUB_STATUS access
  A fabric reset gives the access no response. If the core has copied the
  payload it serves the access exactly once, without an acknowledge when the
  request has dropped first, and otherwise it never serves it, as for every
  core register. A read leaves LATE unchanged either way. A clearing write
  takes effect only when the core copied it, so LATE must be read again
  after the reset. A core reset during the access gives ERROR, or OKAY when
  the acknowledge was seen first, as for the other core registers, and LATE
  is 0 after it.

Flows that share a table word
  Flows f and f ^ 16 share a word of the flow table. The rank unit takes
  one enqueue a cycle whatever the flows and the flow table's scrub. An
  enqueue waits one cycle only when a WEIGHT write of its word lands as it
  is read, right after a WEIGHT access. Nothing else is visible.

Core access during the core reset sweep
  A core access that arrives during the sweep waits until the sweep ends, then
  completes.


Full and empty
==============

- Full: at 4,680 entries no insert is granted. The insert request waits in
  the rank unit, the skid buffer fills and ``enq_ready`` drops once eight
  enqueues wait behind the full tree: the insert request and seven behind
  it. The first extract granted makes room, and the waiting insert can go in
  the next cycle.
- Empty: with no unclaimed entry ``deq_req_ready`` is low, including while
  an enqueue is still in the rank unit. It rises in the cycle after the edge
  at which that insert's grant loads (E+6 for an enqueue taken at E and
  admitted at once).
- OCCUPANCY counts an insert from its grant, one edge before the root takes
  it, and an extract from its grant, one edge before the result register
  loads.


Resets
======

Both resets are asserted asynchronously and released through a synchronizer
that holds the domain in reset for two more edges of its clock. A reset may be
asserted at any time and for any width. Each clock must run for at least
two edges while its reset is asserted, because every flop behind the
synchronizers resets synchronously, and must run while its reset is
released. No port takes a transfer while the logic behind it is in reset.
The core ports need neither ``fabric_clk`` nor a fabric reset, and
``fabric_clk`` may stay stopped from power-up.

Core reset alone
----------------

- ``enq_ready``, ``deq_req_ready`` and ``deq_rsp_valid`` go low as soon as
  ``core_rst_n`` falls. An edge at which ``core_rst_n`` is low takes no
  transfer, even with valid high.
- Entries in the tree and in the rank unit are discarded. Accepted requests
  that have no result get none.
- STATUS.CORE_RESET reads 1 within five ``fabric_clk`` edges after
  ``core_rst_n`` falls. It reads 0 again once the core has been out of reset
  for 16 core cycles and the synchronizer has passed that on, within 12
  ``fabric_clk`` edges after ``core_rst_n`` rises. Core accesses meanwhile
  answer as given in section AHB-Lite behaviour.
- After release, SHIFT is 8, every flow's WEIGHT is 256, and OCCUPANCY,
  VIRTUAL_TIME and LATE are 0. ``enq_ready`` rises when the sweep ends (see
  Enqueue) and ``deq_req_ready`` after the first insert is granted. With the reset
  values, the first enqueue of any flow before the first extract gets rank
  ``max(len, 1)``.
- The fabric domain runs throughout. ID, STATUS, FLOW_SELECT and REVISION
  answer normally.

Fabric reset alone
------------------

- ``ahb_hreadyout`` is high and ``ahb_hresp`` low while ``fabric_rst_n`` is
  low. A transfer in progress is dropped with no response.
- FLOW_SELECT is 0 after the reset. STATUS.CORE_RESET reads 1 for address
  phases at the third and fourth ``fabric_clk`` edges after ``fabric_rst_n``
  rises, and the core's state from the fifth.
- The core keeps scheduling with the SHIFT and weights it holds, and keeps
  LATE. The enqueue and dequeue ports see nothing of the reset.
- A core access in flight is completed by the core exactly once, with its
  own copy of the payload, or not at all, and never against another flow or
  register. A weight write in flight either sets the selected flow's weight
  or leaves it, and no other flow's weight changes.
- After release, no core access starts until the synchronized acknowledge is
  low, which adds at least two wait states to the first core access.

Reset release of the fabric domain
----------------------------------

``ahb_hreadyout`` is high in reset while idle, and the synchronizer holds the
register block in reset for two ``fabric_clk`` edges after ``fabric_rst_n``
rises. An address phase taken in that window is recorded in a flop that only
the raw ``fabric_rst_n`` clears, asynchronously. ``ahb_hreadyout`` goes low,
the access is stalled until release and then answered ERROR, whatever its
address (REVISION and ID included). It writes no register and makes no
request.

First cycle after a reset
-------------------------

- After a core reset, ``enq_ready`` and ``deq_req_ready`` are low in the first
  cycle, so no transfer is taken. An AHB core access in the first cycle
  answers ERROR, since STATUS.CORE_RESET still reads 1. Once it reads 0, a
  core access waits for the sweep and ends OKAY. A SCRUB_STATUS read served
  at the end of the sweep returns 0, since V cannot move before then.
  ID, STATUS, FLOW_SELECT and REVISION answer OKAY with no wait state in
  the first cycle.
- After a fabric reset, ID, STATUS, FLOW_SELECT and REVISION are served at
  once in the first cycle after release, though STATUS.CORE_RESET can still
  read 1 (see Fabric reset alone). A core access then waits until the
  synchronized acknowledge is low and ends OKAY.
