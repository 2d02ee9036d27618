========================
Batik-PIFO specification
========================

Batik-PIFO (``batik_pifo``) is the egress scheduler of one 400GbE switch port.
It stamps every enqueued packet with a weighted-fair finish time, keeps the
packets sorted by that time in a four-level, 8-way sorting tree, and returns
the packet with the smallest rank on each dequeue request. The core takes one
insert or one extract every cycle at 1.1 GHz. The block is hardened and timed
as one flat level on ASAP7. It holds 44 SRAM macros, and its size is derived
in section Floorplan.

At 72-byte frames a 400GbE port carries 543.5 million packets a second (92
bytes a frame on the wire with preamble and gap). One insert and one extract
for each of them is 1,087 million operations a second, 98.8% of what one
operation a cycle gives at 1.1 GHz.

Ports, handshakes and registers are specified in *Batik-PIFO interface*.

This specification describes release 1.6. Release 1.1 is the frozen base.
Release 1.2 adds a sticky scrub overrun flag (section Scrub overrun) by a
functional ECO on the routed database of 1.1, and release 1.3 adds a
revision register and spare cells (sections Revision register and Spare
cells) by a second ECO on the routed database of 1.2. Release 1.4 mends the
core access after a short core reset, the overrun flag after a clear, the
request payload at a fabric reset and the rank unit's table hazards
(sections Core reset alone, Scrub overrun, Fabric reset alone and Forwarding
and table hazards). It is laid out afresh from its RTL with the outline and
pins of 1.3, and its spare cells are placed on that layout as in 1.3.
Release 1.5 keeps the overrun flag's bound however far V moves between pass
ends, and takes an enqueue read that meets the write-back of its word
partner without a wait (sections Scrub overrun and Forwarding and table
hazards). It is laid out afresh in the same way with the outline and pins
of 1.4. Release 1.6 takes an enqueue read behind a scrub write of its word
without a wait, and no pass end waits for a carried Flast (sections
Forwarding and table hazards and Scrub overrun). It is laid out afresh with
the outline and pins of 1.5.
Figures that name a run come from release 1.1 unless the run is r20 or
later.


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

Function, resets and the crossings are specified at these periods only
(both clocks at 10 ns in shift).

Setup is closed at SS, 0.63 V, 100 C and hold at every corner. Timing uses
5% OCV on cells and nets and 10% on the SRAM macros, whose only timing view
is typical.

Three signals cross between the domains, each through a two-register
synchronizer (``pifo_sync``) that resets to 1:

- the core's reset state, from core to fabric (read as ``STATUS.CORE_RESET``
  and used to refuse core accesses)
- the access request level, from fabric to core
- the access acknowledge level, from core to fabric

``core_clk`` and ``core_rst_n`` enter on the notch's south-facing inner edge,
beside the dequeue results and 3 to 4 um from the inner corner. The root,
arbiter and dequeue port sit at that corner and hold the tightest loops, so
the clock's trunk is shortest to them, and the dequeue controller in the
notch, which shares the clock, meets the block where the port budgets are
taken. ``fabric_clk`` and ``fabric_rst_n`` enter on the south edge beside
the AHB-Lite pins and the register block.

A synchronizer that resets to 1 reads as busy until it has sampled the other
side, so neither side starts a transfer before it knows that the other one is
idle. The access payload (target, write, data[13:0] and flow) sits in fabric
registers with no reset. They are loaded only at the edge at which a request
starts, and are stable while the request is high. Read data sits in core
registers with no reset that are stable while the acknowledge is high. Every
crossing path, and every path from an asynchronous input, is bounded by a
maximum delay of 0.9 ns with its hold check removed. The handshake and the
response in each case are given in *Batik-PIFO interface*, section AHB-Lite
behaviour.


Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and asserted
asynchronously. Each passes through a reset synchronizer
(``pifo_reset_sync``, two flops with asynchronous reset) that asserts at once
and releases on the second edge of its clock. Its output is the synchronous,
active-high reset of the domain. Every other flop has a synchronous reset or
none, because the ASAP7 scan flops have no asynchronous reset. The one
exception is the register block's hold record (see Fabric reset alone). In
``test_mode`` the synchronized resets are held inactive. A reset may be
asserted at any time and for any width. Each clock must run for at least two
edges while its reset is asserted, since the flops reset synchronously and
the core's reset state reaches the fabric through a register, and must run
while its reset is released.

No port takes a transfer while the logic behind it is in reset. The valid
and ready outputs (``enq_ready``, ``deq_req_ready`` and ``deq_rsp_valid``)
are each the AND of a register and the raw reset of their domain, so a reset
that falls just before an edge at which valid and ready are high takes
nothing. ``ahb_hresp`` is gated by the raw ``fabric_rst_n`` in the same way.
``ahb_hreadyout`` is the exception: it is forced high while ``fabric_rst_n``
is low, as AHB-Lite requires. The data outputs ``deq_rsp_flow``,
``deq_rsp_rank`` and ``ahb_hrdata`` come straight from their registers and
are not gated by a reset. They have meaning only in their valid cycles, while
``deq_rsp_valid`` is high and in the last cycle of an OKAY read. The scan
outputs are not gated either.

Core reset alone
----------------

- The tree is emptied (section Tree, Pipeline and forwarding), V is 0, the
  occupancy is 0 and SHIFT is 8.
- The flow table is swept once after release. The sweep takes 128 cycles,
  with all 16 banks written in parallel, and writes Flast = 0 and winv = 256
  into both halves of every word. ``enq_ready`` stays low until it ends.
- ``deq_req_ready`` is low because the tree is empty. Accepted requests that
  have no result yet are dropped.
- The core's reset state is a flop that stays high for 16 core cycles after
  the synchronized reset releases, so the fabric sees even the shortest core
  reset. Core accesses answer ERROR while the fabric sees it high. An access
  that arrives during the sweep waits until the sweep ends.
- After a core reset the core serves no request until its reset state has
  fallen and it has then seen the request low. The reset state falls at
  least 18 core cycles (16.4 ns) after ``core_rst_n`` falls. By then the
  register block has seen CORE_RESET, within five ``fabric_clk`` edges, and
  has answered ERROR to any access that it started meanwhile and dropped its
  request, and the core has seen the drop. An access answered ERROR is
  therefore never served. With the request synchronizer's reset value of 1,
  a short core reset also never serves a request raised before it.
- The fabric domain keeps running.

Fabric reset alone
------------------

- The register block and the fabric half of the crossings are reset, and
  FLOW_SELECT is 0. The acknowledge and core-state synchronizers read 1 until
  they have sampled the core, so ``STATUS.CORE_RESET`` reads 1 for address
  phases at the third and fourth ``fabric_clk`` edges after ``fabric_rst_n``
  rises. The first two are the hold window (see below).
- The core keeps scheduling with the SHIFT and the weights it holds.
- A core access in flight is completed by the core exactly once, with its own
  copy of the payload, or not at all. It is never acknowledged to a newer
  request, and never applied to another flow or register. The request is
  four-phase and its payload registers have no reset. The core copies the
  payload once, when it first sees the request, and when the request drops
  before the access is served the core finishes the access without an
  acknowledge. After the reset no new request starts until the synchronized
  acknowledge is low.
- The payload registers load at every request start, also at an edge at
  which the reset asserts. The reset asserts between edges and can reach the
  request register and the payload gate at different edges. A gate held by
  the reset could let the request rise without its payload, and the core
  would perform the previous access again. At a start the request is low
  and the core is idle or holds its own copy, so a load in reset is
  harmless. The request register and the payload gate are the only fabric
  endpoints that cross to the core. On the core side the read data loads at
  every finish, reset or not, so an acknowledge that takes the core reset an
  edge late is seen with the data of its own access, and a write that takes
  it late is wiped by the same reset.
- An address phase that arrives while the synchronizer still holds the
  register block in reset (``fabric_rst_n`` already high) is recorded in a
  flop that only the raw ``fabric_rst_n`` clears, asynchronously. It is
  stalled until release and then answered ERROR, and it writes no register
  and makes no request.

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
a synchronizer. The four reset-synchronizer flops and the register block's
hold record, which have an asynchronous reset, stay out of the chains, and so
do the SRAMs.

Every clock gate is a ``pifo_clock_gate`` with its test enable on
``scan_en``, so every gated clock runs during shift. Six ICGx1 gates serve
registers:

- the dequeue result register
- the AHB read data
- FLOW_SELECT
- the request payload
- the core's copy of the payload
- the core's read data

Forty ICGx5 gates serve register-file clock pins (section Register-file
clock gating). Levels 1 and 2 and the root have no clock gates.

Register-file clock gating
--------------------------

The register files' Liberty charges 1.345 pJ for each rising edge on each of
the two clock pins, whatever the enables are, which is 2.96 mW a pin at
1.1 GHz. Ungated, the 44 macros drew 267.5 mW by their Liberty and 88 mW
of specified charge, of the block's 374.9 mW on the sustained workload
(release 1.0, run r12). An operation reads and writes one node
a level, which is every level-1 and level-2 macro but one level-3 bank (4 of
16 macros) and, for an enqueue, one flow-table bank. We gate the clocks of
the macros that can sit idle:

.. list-table::
   :header-rows: 1

   * - Macros
     - Gates
     - Enable
     - Load
   * - level 3, 4 banks of 4
     - one a bank and port (8)
     - the parent's read valid with the bank decode, the write register's
       valid with the bank decode
     - four clock pins in four pairs, through a branch of the tree
   * - flow table, 16
     - one a macro and port (32)
     - the table's read enable, the registered write enable
     - one clock pin
   * - levels 1 and 2
     - none
     - high in every cycle of a busy port
     -

With the gates, the level-3 banks draw 22.9 mW and the flow table 30.6 mW
by their Liberty, against 96.9 and 98.0 mW ungated, and the block 231.8 mW
(run r16). Every enable comes from flops through at most a bank decode and
an address compare. A gate that drives one 25 fF pin alone is the x5 cell, since an
ICGx1 there gives about 357 ps of slew at SS against the macro's limit of
227 ps, and the tree builder puts no buffer under a single sink. The level-3
gates are x5 as well.

A gate adds its delay between the tree and the macro pin, about 70 ps for
an ICGx5 at SS. The tree builder counts the delay behind a gate when it
balances, so the gate's clock pin is reached early by that much and the
macro pin matches the registers around it. The clock report of each stage
gives every gated pin's latency against the launching and capturing
registers of its worst paths, at SS and FF.

A gated macro keeps its read data when its read port is not clocked, where
the simulation model returns unknown data after an edge with the read
enable low. No logic may use read data from a cycle without a read. The
testbench on the gated design cannot show such a use, so a check of our own
runs it with the gates held open (section Verification).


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
     - flow table (``u_table``), two-entry table stage, operand register, two-stage 14 x 14
       multiply, finish stage, write-back registers, V, scrub, scrub overrun
       monitor (``u_monitor``), reset sweep, weight port
   * - operation arbiter
     - ``u_arbiter``
     - core
     - grant register, occupancy, alternation
   * - tree
     - ``u_tree``
     - core
     - root stage ``u_root`` in flops, level stages ``u_level1`` and
       ``u_level2``, leaf stage ``u_level3`` with their SRAMs, refill select
       ``u_select``
   * - dequeue port
     - ``u_dequeue``
     - core
     - request register for two waiting requests, unclaimed counter,
       ``deq_req_ready`` register, result register
   * - core access
     - ``u_core_access``
     - core
     - core side of the crossings, payload copy, reset state, SHIFT,
       SCRUB_STATUS, access to OCCUPANCY, VIRTUAL_TIME and WEIGHT
   * - register block
     - ``u_regs``
     - fabric
     - AHB-Lite slave, ID, STATUS, FLOW_SELECT, REVISION with its metal
       revision ties (``u_revision``), fabric side of the crossings
   * - reset synchronizers
     - ``u_core_reset``, ``u_fabric_reset``
     - own clock
     - one each

SRAMs, clock gates, synchronizers and the metal revision ties are
instantiated only through their wrappers (``pifo_sram``,
``pifo_clock_gate``, ``pifo_sync``, ``pifo_reset_sync``,
``pifo_revision``).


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
     - the flow table samples the read address (bank and word from the flow),
       and the table stage takes the entry
   * - cycle E+1
     - table stage: read data out of the macro (218 ps typical), bank and
       half select, forwarding from the finish stage
   * - E+2
     - operand register takes the selected half
   * - E+3
     - multiply stage 1 register
   * - E+4
     - multiply stage 2 register
   * - cycle E+4
     - finish stage: F and the admission test
   * - E+5
     - insert request register and the table's write registers load
   * - cycle E+5
     - arbiter
   * - E+6
     - grant register loads, Flast lands in the table
   * - cycle E+6
     - root works on the insert
   * - E+7
     - root node registers hold the entry

An admitted enqueue that meets no stall reaches the root 7 edges after its
handshake, or 8 when it loses one alternation. The operand register takes
the selected half straight from the macros, so the far banks' wires (about
100 um) and the multiply never share a cycle. The table stage holds up to
two enqueues, so the read address follows the enqueue port whenever the stage
has room. When the arbiter does not take the insert request, the rank unit
stalls, the table stage and the skid buffer fill, and then ``enq_ready``
drops.

Dequeue
-------

A request accepted at edge X (``deq_req_valid`` and ``deq_req_ready`` high)
enters the request register at X. The register holds up to two accepted
requests that have no grant yet. The arbiter works in cycle X, the grant
register loads at X+1, the root works in cycle X+1 and the result register
(``deq_rsp_*``) loads at X+2. ``deq_rsp_valid`` is high in cycle X+2.

The extract latency is the n for which ``deq_rsp_valid`` is first high after
edge X+n. It is 2 when the extract wins arbitration at once and 3 when it
loses one alternation. A second request waits behind the first for at most
one lost arbitration, which gives 4. So the latency is 2, 3 or 4, within the
bound of 4, and the workload run reaches 4. The testbench figure
``extract_latency_cycles`` is the largest n of a run.

A draining tree (requests always valid, no inserts) gives one extract a
cycle, because the second request register lets the port take a request
every cycle while the first waits for its grant.

Arbiter
-------

- One operation a cycle enters the root, an insert or an extract.
- When an insert (from the rank unit) and an extract (from the request
  register) both wait, the one that did not go last goes. Otherwise the one
  waiting goes.
- The occupancy is inserts granted minus extracts granted (13 bits). An
  insert is granted only while the occupancy is below 4,680.
- The unclaimed count is inserts granted minus dequeue requests accepted.
  ``deq_req_ready`` (registered) is high in the cycle that ends at edge N
  when the inserts whose grant has loaded by edge N-1 outnumber the requests
  accepted by edge N-1, and at most one request accepted by edge N-1 has no
  grant loaded by edge N-1. An extract is therefore never granted on an
  empty tree, and an accepted request never waits for an insert still in the
  rank unit.
- The arbiter's empty flag is registered and is high when the occupancy is 0,
  which covers every grant already made. The rank unit counts the tree and
  the path to the root as empty only after that flag has been high for three
  cycles and no insert request is waiting. V takes the last extracted rank
  two edges after that extract's grant, and a head request stamped from V in
  between would lose its flow's Flast.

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
it. Both sums are formed in parallel with ``Flast - V`` and the live test
picks one. The product is 28 bits and SHIFT is 0 to 15. The rank unit keeps
its own register of SHIFT, so a new SHIFT reaches the multiply stage one
cycle after it is written.

The clamp keeps one increment inside the admission window, and its floor of
1 keeps a flow from starving the others. Without it, winv 14, SHIFT 10 and
72-byte frames give 1,008 >> 10 = 0, so every packet of that flow is stamped
F = V and a flow waiting at V + 20 never leaves. At the reset values
(winv 256, SHIFT 8) the increment is the length in bytes.

Admission window
----------------

A request is admitted only when ``(F - V) mod 2^18 < 2^16``. For a live tag
the test is formed as ``Flast + inc - V`` beside the add, and a stale tag
always passes, since F - V is then inc. A request that fails waits in the
finish stage, recomputing F against the current V every cycle, and
everything behind it waits, so a flow's packets never reorder. When the tree
and the path to the root are empty (section Arbiter), the head request is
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

V is 18 bits, reset to 0, and sits in the rank unit. It is updated one edge
after the result register loads (X+3 for a request served at once), from
that register's outputs, so no compare sits behind the refill chain. V takes
the result's rank only when ``(rank - V)``, as an 18-bit signed number, is 0
or more.

Waiting requests
----------------

A request that fails the window is admitted at the latest when its flow's
last entry leaves the tree, because V then reaches or passes Flast and F - V
becomes inc. It is also admitted when the tree and the path to the root
drain. Both happen as long as dequeue requests keep coming, so the block
never deadlocks, and the enqueue port only ever waits on the consumer.

Forwarding and table hazards
----------------------------

Every stage that holds a flow takes the new Flast when the finish stage
writes that flow. These are both entries of the table stage, an entry being
read in that cycle, the operand register and multiply stage 1. Any mix of flows in flight
therefore reads the latest tag, including A, B, A and A, B, C, A.
Back-to-back enqueues of one flow close a one-cycle loop through the finish
stage.

The finish stage does not drive the table. Every macro write input comes
from flops (the enables, the per-bank half enables that form the masks, the
word and the data), which load at E+5, so Flast lands in the table at E+6.
The write enables alone pass one gate, which an enqueue read can close
(below).

A flow that returns after k other enqueues, with no stall, meets its own
write-back in multiply stage 1 (k = 0), the operand register (k = 1), the
table stage (k = 2), on its table read (k = 3), on its table read from the
write registers (k = 4), or in the table itself (k = 5 and more).

The macro returns unknown data for a read of the word being written at the
same edge, and a word holds two flows (f and f ^ 16). These rules keep
write-backs and scrub writes off the enqueue reads:

- A Flast is not written back when a later enqueue of its flow is in
  multiply stage 1, the operand register or the table stage, or is being
  read. That enqueue takes the Flast by forwarding and writes its own, so
  the table holds a flow's last Flast once the last of its enqueues in
  flight has finished. Until then every later enqueue of the flow is behind
  that one and takes its Flast by forwarding too.
- An enqueue read that meets a write-back or a scrub write of its bank and
  word in the write registers goes ahead, and the write enable of that bank
  is closed for that edge. A scrub write still writes its other banks. If
  the write holds the enqueue's own half, the enqueue takes that value from
  the write registers. If it holds the other half, the enqueue's entry
  carries it (``owe`` and ``owed`` in each of the table stage's entries,
  the operand register and both multiply stages) and writes it with its own
  write-back, in the same word and bank, whether or not its own half is
  written.
- An enqueue of a flow whose Flast an entry in flight carries takes it from
  that entry, ahead of a scrub value in the write registers, and the entry
  drops it, since the enqueue writes its own. If the carrier finishes in
  that cycle, its write of that half is dropped as well.
- A scrub write can hold the half of a flow that has an enqueue in flight,
  whose write-back or forwarding is newer. An enqueue whose own flow is in
  multiply stage 2 therefore leaves the scrubbed half and takes its Flast
  from the finish stage or the macro. Enqueues of its flow in the earlier
  stages forward their Flast to it when they finish. The other half's
  scrub value is carried only when no enqueue of that flow is in flight
  and no entry already carries its Flast.
- A carrier writes a carried Flast as it is while it reads as live, and
  writes V in its place otherwise. A tag that is not live gives F = V + inc
  either way, so the flow's next rank is the same, and the tag lands live
  or at V however long it was carried.

The finish stage's write holds a flow's half when that flow finished and
was not left out, or when the finishing entry carried it. A Flast that an
entry carries, or that a write-back holds, has no later enqueue of its flow
in flight, since that enqueue would have taken it, and a scrub value is
carried only under the same condition. So no Flast of that flow finishes in
the cycle of the read, and at most one place holds a flow's pending Flast
at a time. A carried Flast can pass from entry to entry, when the other
flow of the word returns every five enqueues, and lands with the write-back
of the last of them.

An enqueue read therefore never waits for a Flast or scrub write, and the
rank unit takes one enqueue a cycle whatever the flows and the scrub. It
waits a cycle only behind a weight write of its bank and word, which ends
a weight access, during which enqueue reads pause anyway. A weight read
waits for any write of its word. A scrub read covers a whole row, so it is
held when the write registers hold any bank of that row.

Weights
-------

Enqueue reads pause while a weight access waits. A weight write takes the
first cycle with no Flast write-back and no scrub write, and writes only the
winv bits of one flow through the mask. ``weight_done`` rises one edge before
the table write lands, and an enqueue read of that word in that cycle waits
a cycle (section Forwarding and table hazards). The write therefore applies
to every enqueue whose table read follows it. An enqueue already past its table read keeps the old weight,
since winv is not forwarded, and its Flast write-back leaves winv alone, so
it never undoes the new weight. A weight read takes the first cycle in which
its word is not being written.

Scrub
-----

A free read cycle is one in which the table's read port carries no enqueue
read and no weight access waits. In each, the scrub reads one word row (the
same word in all 16 banks, 32 flows). In the next cycle it compares every
half with V, and in the cycle after it writes V from registers into the
Flast of every half whose tag is far behind, that is more than 2^16 and at
most 3 x 2^16 behind V (b = V - Flast, so d = 2^18 - b lies from 2^16 to
3 x 2^16 - 1, which the top two bits of d tell alone). Only the
banks that hold such a half are written. The write is dropped when that row
is written at the edge after the read or when a write-back takes the port,
and the row is read again at the next free read cycle, so the scrub never
writes over a newer tag. An enqueue read of a written bank and word closes
that bank's write and takes or carries its scrubbed halves (section
Forwarding and table hazards), so each of them still gets V or a newer
tag. It walks words 0 to 127 and wraps, so a pass visits every flow once in
128 free read cycles at best.

A tag at most 2^16 behind V already reads as not live, so the scrub leaves
it. Rewriting it would change no result and would clock a table bank's write
port in nearly every scrub commit on a busy port, since every idle flow's
tag falls behind V as soon as V moves.

Scrub writes are not forwarded to the stages past the table read. An
enqueue in flight that read a tag that was not live computes F = V + inc, which is what
it would compute from the scrubbed tag, as long as its copy still reads as
not live when the finish stage uses it.

After a visit, every tag of the row is live, equal to V, or at most 2^16
behind V. If V then moves on by A, a tag that was b0 behind lies ``b0 + A``
behind V and reads as ``d = 2^18 - b0 - A``. That is stale, as it should be,
while ``b0 + A <= 3 x 2^16``. A tag written at the visit has b0 = 0 and a
live one becomes stale only once V passes it, so the binding case is an
unwritten tag with b0 up to 2^16.

A tag is read from the table a few cycles before the finish stage uses it.
Its copy in the table stage, the operand register or a multiply stage keeps
the b0 of the row's last visit before the read, even when the scrub visits
the row again meanwhile. Every tag is therefore read correctly as long as V
advances at most 2^17 = 131,072 from the last visit of its row before the
read to the cycle in which the finish stage uses it. The span between two
visits of a row, which release 1.1 bounded, is not enough (item E1 in
*Batik-PIFO design review*). There a tag 2^16 behind V at its last visit is
read after V has moved 131,071, waits in the table stage while the scrub
rewrites its row, and is used after V has moved 2 more.

At the default weights (winv / 2^SHIFT = 1) V advances about as fast as the
bytes served, about 45 a core cycle at the 400GbE line rate. A pass takes
about 256 cycles at the full operation rate, since about every other cycle
carries an enqueue read then, so V moves about 11,600 in a pass, 11 times
inside the bound. The time of use adds the rank unit's wait, about six
cycles (270 of V) when nothing stalls, so a weight scale winv / 2^SHIFT
above about 11 (131,072 / 11,870) on a single backlogged flow can exceed the
bound, with the bounded harm below.

When a tag is misread it appears ``d = 2^18 - b0 - A`` ahead of V, with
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

Scrub overrun
-------------

The rank unit cannot tell when a tag is misread. A monitor
(``u_rank.u_monitor``) therefore watches the bound and sets LATE in
SCRUB_STATUS (*Batik-PIFO interface*, section Registers) whenever V may have
moved 2^17 or more since the last visit of a row whose tag is in use. The
flag changes nothing in the scheduling.

A pass ends when word 127 commits. The scrub pointer steps from 127 to 0
only at that commit, so the pass end (``pass_end``) is seen in the cycle
after it. The monitor keeps:

- three records of V[17:12], taken at the last three pass ends from V of the
  ``pass_end`` cycle: ``record[0]`` at the start of the current pass,
  ``record[1]`` at the start of the previous one and ``record[2]`` at the
  one before. The core reset clears them, as it clears V.
- the count ``marked`` of the entries that held a tag at the last pass end.
  These are the two table-stage entries, the operand register and multiply
  stages 1 and 2, at most five. The count loads at each pass end and steps
  down by one for every entry that leaves the finish stage, one cycle after
  it leaves. Entries leave in order, so the marked ones are the oldest.
- a flag for each record (``passed``), set from the first cycle in which
  the 6-bit difference ``V[17:12] - record`` (mod 64) is 32 or more until
  the record is dropped. The flags move with the records at a pass end, and
  the new ``record[0]`` starts with its flag clear.

While ``marked`` is not 0, a scrub read of word 127 is not compared, so it
cannot commit and the pass cannot end. The word is read again at the next
free read cycle, so the pass end waits for the marked entries, a few cycles
when nothing stalls. The reference is ``record[2]`` while marked entries remain and ``record[1]``
otherwise. An event is raised in every cycle in which the reference's flag
is set or its difference is 32 or more, and LATE is set at the next edge.
With R the value of V at the reference pass end, and V counted from there
without wrapping, an event is raised for every ``V - R >= 2^17``, also once
V has moved 2^18 or more, can be raised from ``V - R = 2^17 - 4,095`` and is
never raised below that. Call such a cycle a cycle past the bound.

The event is then held. A tag that V has passed by b, with 3 x 2^16 < b <
2^18, reads as ``d = 2^18 - b`` ahead of V, below 2^16, so as live. It stays
so until V has passed it by 2^18, up to 2^16 more of V, and a visit of its
row leaves it, since the scrub rewrites only tags that read as far behind.
Such a misread can only begin in a cycle past the bound, because the tag's
row was last visited before it was misread, and at that visit it lay at most
2^16 behind a V that was not before the reference. Once V has passed the
tag by 2^18 it reads as behind V again, and misreading it anew takes V a
further 3 x 2^16 from that visit, which is past the bound again. The
monitor keeps V[17:16] of the last cycle past the bound (``hold_record``)
and raises the event in every cycle after it until V[17:16] is two steps
past that record, which is more than 2^16 and at most 2 x 2^16 of V after
that cycle. V moves by less than 2^16 a cycle, so V[17:16] moves by at most
one step a cycle and cannot pass the second step unseen. A core reset
clears the hold.

The reference is never after the last visit of a row whose tag is in use:

- The first read of a pass is compared in the ``pass_end`` cycle at the
  earliest, and V never moves back, so every visit of a pass sees V at or
  after the pass's record.
- A tag read in the current pass comes from a row last visited in this pass
  or in the previous one, which began at ``record[1]``.
- A marked entry read its tag before the last pass end, so its row was last
  visited no earlier than ``record[2]``. The hold on word 127 keeps every
  marked entry from outliving a second pass end.

The 6-bit difference wraps once V has moved 2^18 past a record, after
which it reads below 32 again. The flag keeps that record past the bound
until it is dropped. V moves by less than 2^16 a cycle, so the difference
moves by at most 16 a cycle and reads 32 or more in at least one cycle
before it can wrap, which sets the flag. A change of reference, at a pass
end or when the marks clear, goes to the same or a later record and only
lowers the difference.

A carried Flast is the value that the write registers held in the cycle
before its carrier's read, a Flast that read as live in that cycle or V of
that cycle (a scrub value, or a carried Flast that no longer read as live).
It is therefore no older than the carrier's own tag, and an enqueue that takes
it from the carrier holds a tag no older than one read before its own
read, which the references above cover. Every entry in flight at a pass end
was read after the pass end before it, so such a tag is never older than
``record[1]`` for an entry read in the current pass, or ``record[2]`` for a
marked one. A carrier writes a carried Flast only while it reads as live,
and V otherwise, so it lands live or at V, as a write-back does, however
many carriers it passed through, and no pass end waits for it.

The monitor cannot tell which rows the current pass has visited, so it
measures from the start of the previous pass and sees up to two passes plus
the rank unit's wait. On a single backlogged flow with weight scale
s = winv / 2^SHIFT, V moves about 45 s a core cycle at the line rate, and
LATE is set once two passes and the wait reach 2^17 - 4,095 of V:

- At the full operation rate a pass takes about 256 cycles, so two passes
  and the wait are 2 x 11,600 + 270 = 23,470 of V at s = 1. LATE can be set
  from s of about 5.4 (126,977 / 23,470) and is always set from about 5.6.
- With 1,500-byte frames a pass takes about 140 cycles, since enqueue reads
  take fewer cycles, and the flag starts at about s = 10. The overrun
  bench's run ``backlog`` drives one flow so: s = 8 left LATE at 0 over 80
  packets, and s = 14 set it 228 cycles into the backlog (r20).

Every misread is flagged, also one after a clearing write, and on a steady
port the flag comes at about half the scale at which a tag can be misread
(about 11 at the full operation rate, section Scrub). A longer wait in the
rank unit, such as a request held at the window across a pass end, adds its
own movement of V. The event recurs in every cycle past the bound and of
its hold, so a clearing write sticks only once V has moved more than 2^16
(at most 2 x 2^16) past its value in the last cycle past the bound. While V
stands still after an overrun, no clearing write sticks.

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

In registers a node of the root, level 1 or level 2 is held as:

- its entries in rank order, each with its way, and a used mask
- its subtree counts in way order
- at most one side entry
- at most one pending hole

The used mask leaves empty slots last, so a node's minimum sits in slot 0.
The way field gives the child that a slot heads. The macro word has the
fields and bit totals of the table above (320 of 322 bits at level 1, 296 of
320 at level 2), with the entries in rank order and the counts in way order.
The used mask is not stored, since it follows from the number of non-zero
counts. With the counts in way order the least-occupied search starts
straight from the macro outputs, which saved 60 to 80 ps on the
macro-sourced paths in synthesis. A leaf word holds the entries in rank order
and the fill count (244 of 256 bits). The tree's write masks are tied high.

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

Level L works on operation k in cycle k + L and reads its node in the cycle
before, so the root works in the cycle after the grant. The read address goes
to the level below before the end of the parent's work cycle. It is computed
from early data only: the way of slot 0 for an extract, or the
least-occupied way for an insert. When the parent takes the refill from below
instead of its own slot 0, it registers a take-pending flag, and the child
then works on its own result register in place of the macro data.

A refill is never sorted in the cycle it arrives. It lands by a mux alone in
a side slot: of the result register when the node came in with its hole
still pending, or of the refilled register one cycle after the update that
made the hole. Every source that can carry a side entry (the root
registers, the result and refilled registers) passes a one-entry sort, one
compare from registers, before the node logic. The node logic therefore
always sees a sorted node with at most one hole. An update makes at most one
removal and one sorted insert, or a shift by one slot for an extract.

Each level offers slot 0 of its input node as its candidate, with no compare.
``pifo_refill_select`` compares the four candidates pairwise in one stage (6
comparators). For every level it forms a one-hot select over the run of
levels with pending holes below it, and ties go to the shallower level. The
select gives the root's result, the refill that each level receives, and each
level's choice between its own slot 0 and the refill.

When an insert picks the way whose refill is in flight, the new entry is
compared with each deeper candidate of the run (6 more comparators, ANDed,
with no select). The smaller of the new entry and the refill goes to the side
slot and the larger goes down.

On levels 1 and 2 a node moves through three registers after its work cycle:

.. list-table::
   :header-rows: 1

   * - Register
     - Loads
     - Holds
   * - result
     - at the end of the work cycle
     - the updated node, with a side entry when it came in with a pending hole
   * - refilled
     - one edge later
     - the same node with the refill for its new hole in the side slot
   * - written
     - one edge later again, as the macros write
     - the sorted node that was written

The macros are written from the one-entry sort of the refilled register, not
from a register. The written register keeps that copy for one more cycle,
because a read that samples its address at the write edge gets unknown data
from the macro. Levels 1 and 2 therefore forward from the result, refilled
and written registers ahead of the macro. The leaf writes from its result
register and forwards from its result and held registers. Each stage computes
its node-source select from the parent's early read address, newest copy
first, and registers it.

When an insert goes down a way that held one entry, the child is empty,
whatever an old node in the macro holds. The child then clears its used mask
and counts (at the leaf, its fill) in place of the data it read.

The synchronous reset clears the root's used mask, counts, side-valid and
hole-valid bits, every level's operation-valid and result-valid bits, and the
refilled-valid bits of levels 1 and 2. Nothing else in the tree is reset.


Revision register
=================

Release 1.3 adds REVISION at 0x020 to the register block, as a second ECO on
the routed database of release 1.2. It gives the major and minor release and
the metal revision of the block, so software can tell the releases apart by
reading it (*Batik-PIFO interface*, section Registers, which gives its fields
and value). The register block serves it like ID, from constants in the
fabric domain with no core access, so it adds no crossing and answers with no
wait state whatever the state of the core. A write is ignored. It loads the
read-data register with REVISION's value, as a read does, which nothing sees,
because ``ahb_hrdata`` has meaning only in the data phase of an OKAY read.

The decode is exact. REVISION is an address phase with ``ahb_haddr[11:2]``
equal to 8, ``ahb_haddr[1:0]`` equal to 0 and ``ahb_hsize`` equal to 2. Every
other size at 0x020, and every offset from 0x024 up, still answers ERROR.

Sources of the fields
---------------------

- The major and minor releases are constants of the RTL. They change only
  with a release on every layer, which resynthesizes the block anyway.
- The four metal-revision bits come from ``pifo_revision``, a wrapper of one
  tie cell a bit (four tie-low cells at revision 0). Synthesis keeps these
  cells rather than folding their values into the read mux, so each bit
  stays a wire from a tie.
- The spare step places beside each of those ties one of the opposite
  value, with its output open. A metal-only change then flips a bit by moving one short
  wire from one tie to the other. The opposite ties are not in the wrapper,
  since in the RTL they would serve no function (item V6 in *Batik-PIFO
  design review*).

The change on the database of release 1.2
-----------------------------------------

On the database of release 1.2 an access to 0x020 takes the ERROR path. The
response phase goes to its first ERROR cycle, ``hresp_q`` rises,
``hreadyout_q`` falls and ``hrdata_q`` is not loaded. The ECO therefore
edits the inputs of every register whose next state changes:

- the response phase (``phase``)
- ``hresp_q`` and ``hreadyout_q``
- all 32 bits of ``hrdata_q``, because bits 31 to 16 hold their old value on
  the ERROR path (0x5049 after an ID read) and must load 0
- the enable of the read-data gate (``u_rdata_gate``), which must open for a
  REVISION read

The new start is qualified like SCRUB_STATUS's. It needs the register block
out of reset, the phase idle (``IDLE`` or the second ERROR cycle), no early
access recorded and an address phase of a word access to 0x020. An access in
the fabric reset hold window therefore still answers ERROR, and every other
decode keeps the form it had in release 1.2. Item V3 in *Batik-PIFO design
review* gives the failing cases of a smaller edit.


Spare cells
===========

Spare cells let a logic fix found after the base layers are made need new
metal masks only. They stand in clusters, each around one tie-low cell, and
are placed on a routed database by ``eco/spares.tcl``: in release 1.3 by the
ECO on the layout of release 1.2, and in releases 1.4 to 1.6 on their own
layouts with no other edit.

Cluster mix
-----------

Every cluster has the ten logic cells below. Clusters with an even number
also have a scan flop and an XOR2, so about half of them can take a
register. Every cell is LVT, so the SLVT share only falls, and no xp cell is
used. BUFx2 is the smallest buffer of whole drive in the kit.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - Count
     - Area (um2)
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1
     - 2
     - 0.175
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1
     - 2
     - 0.175
   * - ``inv_0``, ``inv_1``
     - INVx1
     - 2
     - 0.087
   * - ``aoi22``
     - AOI22x1
     - 1
     - 0.146
   * - ``oai22``
     - OAI22x1
     - 1
     - 0.146
   * - ``buf``
     - BUFx2
     - 1
     - 0.073
   * - ``tielo``
     - TIELOx1
     - 1
     - 0.044
   * - ``flop`` (even clusters)
     - SDFHx1
     - 1
     - 0.365
   * - ``xor2`` (even clusters)
     - XOR2x1
     - 1
     - 0.175

A cluster without a flop takes 0.846 um2, and one with a flop 1.385 um2.

- Every input of a cluster's cells is on the output of its own TIELO, and
  every output is left open. The flop's D, SI and SE are tied in the same
  way, so it is in no scan chain.
- A spare flop's clock pin hangs on the nearest leaf net of its unit's tree
  that holds fewer sinks than the fullest leaf of the layout before the
  spares (43 in release 1.2, 54 in release 1.4, 45 in release 1.5, 35 in
  release 1.6). That is
  the fabric tree for the register block and the core tree for every other
  unit. Its tied pins are then timed like any other endpoint, and its clock
  pin is the only load of a spare that switches.
- Cells are named ``spare_<unit>_<n>_<role>``, with ``n`` the cluster's
  number over the whole block and the unit one of ``enqueue``,
  ``arbiter`` (operation arbiter and root stage), ``level1``, ``level2``,
  ``level3``, ``refill`` (refill select), ``dequeue``, ``rank``, ``access``
  (core access), ``regs`` (register block) and ``crossings``
  (synchronizers). The tie net of a cluster is ``spare_<unit>_<n>_low``.
- Beside each of the four metal-revision ties the spare step places one of
  the opposite value, ``spare_revision_<bit>_tiehi``, with its output open.

Placement, count and reach
--------------------------

The reach is the distance from a logic cell's centre to the centre of the
nearest cluster's TIELO, in a straight line. Taps, fill, decap, macros and
the spares themselves are not logic cells. A reach of 40 um puts a cluster
within 57 um of Manhattan wire of any logic that a fix would touch.

- Clusters are chosen greedily from the placed logic. Cells
  are counted in 4 um bins, and each step takes the bin that reaches the
  most cells not yet covered within 37 um, which leaves 3 um for the bin's
  size and for legalization. Any cell still beyond 38 um then gets a
  cluster in its own bin. A cluster stands on the logic cell nearest to its
  bin's centroid, so it starts in a row, and legalization moves it to free
  sites nearby. Macro halos hold no row, so no spare can land in one.
- A cluster belongs to the unit of the nearest named cell. The refill
  select keeps no register, so its cells are taken as the drivers of the
  refill muxes in front of the refilled slots of levels 1 and 2.
- Every unit without a cluster then gets one, on its cell nearest to the
  centroid of its cells. Coverage comes first: if the count must fall, the
  top-up goes before any cluster that covers cells.

On the routed layout of release 1.6 (run r30) the cover takes 12 clusters
and the top-up 6 more (enqueue, arbiter, refill, dequeue, core access and
crossings), 18 in all, 9 of them with a flop. The worst reach is 37.0 um.
Release 1.5 (run r28) had 14 and 6, 20 in all, with a worst reach of
36.1 um.

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.5, r28 (um2)
     - Release 1.6, r30 (um2)
   * - headroom to 62.5% of the core over the layout before the spares
       (10,874.1 of macros, 24,802 of core)
     - 33.6 (4,593.7 of cells and taps)
     - 29.1 (4,598.0 of cells and taps)
   * - clusters and 4 opposite ties
     - 22.5 (20 clusters)
     - 20.3 (18 clusters)
   * - left
     - 11.2
     - 8.9

Using a spare
-------------

- A spare gate is taken into use by moving its inputs from the tie net to
  the nets of the fix and connecting its output. Only metal and via layers
  change.
- A spare flop keeps its clock. Its D is wired to the fix, and its SI and
  SE join the nearest chain of its clock, so that the chains still differ
  by at most one flop. The scan-enable pin goes on the nearest leaf of the
  scan-enable tree.
- Every metal-only change also raises the metal revision: each bit that
  changes has its wire moved from the driving tie to the opposite tie
  beside it, so REVISION reads the new value.

No metal-only change has been made yet. The first one gets its own plan and
review.


Floorplan
=========

Outline and size
----------------

The outline is a 1.5:1 rectangle W x H less a north-east notch of 0.4W x 0.45H,
which holds the port's dequeue controller and descriptor memory. The core is
therefore (1 - 0.4 x 0.45) W H = 0.82 W H = 1.23 H^2.

Utilization counts the routed design's standard cells, taps and macros over
the L-shaped core, and the target is 62%. The macros take 7 x 102.1 +
5 x 234.1 + 32 x 280.9 = 10,874 um2.

The requirements first planned about 78,000 standard cells (9,500 um2).
That estimate came before any synthesis. The first synthesis at the widest
tree gave far fewer, so the planned size is corrected to the measured one,
about 25,000 synthesized cells at ``WAYS`` = 8 (run r01), with a ceiling of
50,000, twice that:

.. list-table::
   :header-rows: 1

   * - ``WAYS``
     - Cells
   * - 4
     - 15,362
   * - 5
     - 17,484
   * - 6
     - 19,737
   * - 7
     - 22,299
   * - 8
     - 24,506

``WAYS`` stays 8, the value nearest the target, and no logic is added to
reach a size. At 8 the standard cells take about 3,070 um2.

The first outline was sized for the plan's cells, 260.0 x 173.3 um with a
104.0 x 78.0 um notch (36,023 um2 of core). The first placement on it gave
41.9% utilization (run r02). The outline is therefore recalibrated from that
placement for 62% on the routed design, and the new outline's figures come
from the floorplan run that follows.

The recalibrated outline (run r03) is 218.7 x 145.8 um, 540 rows, with an
87.48 x 65.61 um notch (26,147 um2 of die). The core sits 1.08 um inside
the die's outer edges, which leaves 25,364 um2 of core. The expected routed
area is taken from the placed design:

.. list-table::
   :header-rows: 1

   * - Item
     - um2
   * - Placed cells (taps, scan flops, logic)
     - 4,280
   * - Hold buffers, 1,378 SRAM input nets x 2.5 x BUFx2
     - 251
   * - Clock tree, 4,108 sinks / 20 x BUFx8
     - 36
   * - Repair after the tree and routing, 5% of the logic
     - 205
   * - Macros
     - 10,874
   * - Total
     - 15,646, 61.7% of the core

We chose 540 rows over 536 (62.6%) so that more hold buffers than planned
still keep the routed figure under 63%.

That outline routed at 60.8% (run r08): the repair after routing took less
area than the table allows. The outline is therefore sized again from r08's
routed cell and macro area, 15,421 um2, for 62%. That gives 534 rows,
216.27 x 144.18 um with an 86.508 x 64.80 um notch, 24,802 um2 of core and
31,182 um2 of bounding box. It routes at 62.1% (run r12), and at 62.3% with
the clock gates of release 1.1 (run r16), and the floorplan check holds the
routed design to 62 +/- 0.5 points.

Macro placement
---------------

Macros are placed by region, each R0 or MY with its pin edge (M4, the left
edge in R0) facing its stage, on the placement grid, with halos that leave
room for about five buffers an input.

- A macro column blocks M2 and M4, so only M6 crosses it. Logic that
  exchanges many signals stands on one side of a column.
- Inner corner: root, arbiter and dequeue port. Level 1 (7 macros of
  6.08 x 16.8 um) is a facing pair around a 36 um channel on the corner
  line, with its three-macro column at the corner so the root sits above
  it. Level 2 (5 macros of 8.36 x 28.0 um) is a facing pair around a 34 um
  channel just west of it, with its fifth macro behind.
- Level 3 (16 macros of 8.36 x 33.6 um) is grouped by word slice: macro i of
  every bank holds the same 64 bits, so a pair's write data and first
  read-mux stage stay local (trial global-route overflow fell from 2,835 to
  813 tracks with this grouping, run r03). Slices 0 to 2 stand as facing
  pairs in two tiers in the south arm; slice 3 stands as a pair against the
  notch, its channel opening down to the inner corner.
- West part, north band: the 16 flow-table macros as four facing pairs in
  two tiers, with the rank unit under them, between the enqueue pins and the
  corner.
- The south arm's three channels share the arm's width less its six macros,
  and the north band's channel against the notch takes what the flow-table
  pairs leave, so both follow the outline (12.04 and 9.14 um at 534 rows).
- Channels in front of pin edges are 6.5 to 36 um of rows. Every row gets a
  tap at each end, and the floorplan check holds each cell to 30 um of a tap
  and each pin edge to room for five hold buffers an input.
- Macros that stand back to back are 0.064 um apart. At 0.010 um their edge
  shapes gave 48 spacing markers (run r04).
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

The platform's abstract of the 128 x 64 register file starts its M4 supply
bars 0.048 um from the pin edge, where the 32 x 46 and 64 x 64 views keep
0.096 um. A wire to a pin level with a bar then breaks M4 spacing, and the
first routes left 2,216 router markers at those pins (run r04). The flow
uses a copy of that abstract made at build time with the bars starting at
0.096 um, as in the other two views, and nothing else changed. The macro has
no layout, so its abstract is its only physical view, and the sign-off
configuration names the copy.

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
   * - notch, west-facing inner edge
     - dequeue request
     - 2
   * - notch, south-facing inner edge
     - ``core_clk``, ``core_rst_n``, dequeue result
     - 33
   * - south
     - AHB-Lite, ``fabric_clk``, ``fabric_rst_n``
     - 88
   * - south, west end
     - scan and test
     - 36

The dequeue pins face the port's dequeue controller in the notch, 3 to
34 um from the inner corner. Each is 0.192 um long on its layer's track, M4
on the west-facing edge and M5 on the south-facing one, and lies wholly
inside the die. Signals use M1 to M7.

The router's own count marks each of these 35 pins twice, an end-of-line
spacing and a zero-area short against the notch, where no metal exists
(run r10). The sign-off's routing check, which runs the router's checker
afresh, and its DRC find nothing there, and the kit's deck on the notch
region marks no pin. Pins laid along the edges instead have no access
point, since the notch's edges are off their layer's track grid. The
markers stand in the pending list as the tool's, and the flow fails on any
other router marker.


Power grid and IR drop
======================

- M1 and M2 rails along the rows, M8 straps along the rows and M9 straps
  across them, with stacked vias down to the rails. The block's supply pins
  are the M9 straps. Signals never use M8 or M9.
- The grid builder drops every stacked via that passes through an M8 shape,
  even one of its own net, so M8 straps laid over the rails cut those rails
  off. The M8 straps (0.12 um) therefore run between each pair of rails,
  VDD and VSS alternating, and stop at the macros. The M9 straps are
  1.16 um wide with 1.0 um between opposite nets, the closest that keeps
  M9's spacing rule. The M2 to M9 stacks are two cuts wide at a 0.114 um
  pitch.
- Over the macros a mesh of M5 straps (0.312 um) and M6 straps (0.544 um,
  the widest legal), one VDD and VSS pair every 2.88 um, ties each macro's
  M4 supply bars to M9: four or five V4 cuts from each bar to each strap of
  its net, 40 V5 cuts at each M5 and M6 crossing and 25 cuts on each of V6
  to V8 at each M9 crossing. A stack straight from a 0.096 um bar to M9 can
  hold only one V5 cut, because its M6 landing can be no taller than the
  bar, and such stacks left the level-1 macros 31 mV down (run r07).
- The level-1 macros are 6.08 um wide, so at 2.88 um each had one M5 strap
  of each net, and they were the worst points of the block at 9.1 mV on VSS
  (run r10). Their mesh takes M5 straps at 1.44 um, and the worst drop fell
  to 6.5 mV (run r11).
- The sign-off charges each register file its Liberty's clock energy
  (1.345 pJ for each edge on each of two clock pins, about 6 mW a macro at
  1.1 GHz when both are clocked in every cycle) and the specified 2.0 mW on
  top. Ungated, that was 355 mW for the 44 macros, and the routed layout
  dropped 5.9 mV on VDD and 6.5 mV on VSS (run r12). With the level-3 and
  flow-table clocks gated it is 214 mW on the workload, and the drop is
  5.9 mV on VDD and 6.1 mV on VSS, both worst at the ungated level-1
  macros (run r16). At 2.0 mW a macro the level-1 drop would be about 2 mV.
- The static drop limit is 2% of 0.7 V, 14 mV on each rail (VDD and VSS),
  at the power of the sustained workload.
- In a hierarchy the limit is shared between the levels, since their drops
  add. We give the block 1.3% (9.1 mV) from its M9 pins to its cells and
  macros, and the chip's grid the other 0.7% (4.9 mV) up to the block's
  pins. The sign-off configuration tightens its drop limit to the block's
  1.3%.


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
     - candidates from below, compare with the new entry beside the pairwise
       stage, AND, select into the child register and the side slot
     - 850 ps
     - 32 ps
   * - finish time
     - forward mux, stale test, 18-bit add and admission test
     - 680 ps LVT
     - 202 ps, about 170 ps after OCV

An 18-bit compare at SS takes about 166 ps without full-adder and majority
cells, so no late path may hold two compares in a row. In the finish stage the
stale test, the add and the admission test sit side by side, each one adder
deep (section Rank unit). The V update sits one register after the result,
off the refill chain. These paths get SLVT cells first.

Port budgets are given in *Batik-PIFO interface*, section Ports.


Clock tree and hold
===================

- One tree for each clock. The ``core_clk`` tree is rooted near the inner
  corner and the ``fabric_clk`` tree near the AHB pins.
- The SRAM clock pins hang on the register tree, so each macro's clock
  matches the registers that drive it. An ungated macro's two pins hang on
  a buffer of their own beside it, and a gated macro's pins on its gate,
  whose delay the tree builder counts (section Register-file clock
  gating).
- Clock wires are estimated on M5 before the tree is built.
- Clock slew at register pins stays within 60 ps at the typical corner, and
  the port registers sit near the mean clock arrival, since the port budgets
  count from it.
- The macros need 50 ps of hold, 55 ps with the derate, at every corner. Where
  a net feeds several banks the hold delay sits on its trunk. Levels 1 and 2
  have one macro a bit, so we budget two to three buffers for each of about
  1,100 SRAM input nets.
- The kit's hold buffers (HB*xp67) are of fractional drive and barred, so
  hold is repaired with BUF cells.
- ``scan_en`` gets a buffer tree.


Approved cells
==============

The approved list is derived by script at build time from the installed
library, as a don't-use list for synthesis and every repair step:

- No cell of fractional drive, which is every xp suffix (xp2, xp25, xp33,
  xp5, xp67 and xp75), except the one-site filler FILLERxp5. The rule names
  xp33, xp5 and xp67, and the other three are fractional as well.
- No AND-OR or OR-AND gate with more than six inputs, counted from the
  Liberty pins.
- No full-adder or majority cell, found by truth table.

Of the 636 cells in the kit's three threshold libraries, 231 are barred:

.. list-table::
   :header-rows: 1

   * - Rule
     - Cells barred
     - Also fractional
   * - fractional drive
     - 183
     -
   * - AND-OR or OR-AND over six inputs
     - 63
     - 24
   * - majority
     - 9
     - 3
   * - full adder
     - 3
     - 0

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
directed runs where the state is known. Each run's last line is
``BENCH PASS`` only when every check of that run held. There are eleven runs,
together under 40 s. Every run checks each extract latency against the bound
of 4, checks that ``deq_req_ready`` never rises without an unclaimed entry,
and checks at every edge in core reset that the ready outputs and
``deq_rsp_valid`` are low.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - both streams always valid, ``FIGURE ops_per_kcycle`` (1,000 or more
       over the saturated window) and ``FIGURE extract_latency_cycles`` (4 or
       less), activity for power
   * - ``+test=backtoback``
     - 65 back-to-back extracts under root way 0, with ranks ascending and
       then descending, 600 ranks between 1 and 31 drained back to back, then
       extracts and inserts interleaved on one node and across ways
   * - ``+test=fill_drain``
     - fill to 4,680, full, drain to empty at one request a cycle, extract
       latency at light load
   * - ``+test=rank_window``
     - the window with OCCUPANCY read while two requests are held, the S1
       sequence with exact timing and VIRTUAL_TIME reads, largest length and
       weight, the smallest increment (winv 14, SHIFT 10, 72 bytes)
   * - ``+test=stale_tag``
     - a flow idle while V passes the window, scrub, a tag left for more than
       3 x 2^16 with the bounded outcome
   * - ``+test=interleave``
     - flows A, B, A and A, B, C, A with unequal lengths, A then k other
       flows then A for k = 0 to 7, flows f and f ^ 16 back to back
   * - ``+test=weight_race``
     - a weight write against enqueues of that flow in flight, SHIFT changes
   * - ``+test=registers``
     - register map, reset values, ERROR cases, reads whose address phase
       falls in the second cycle of an ERROR response, wait states
   * - ``+test=core_reset``
     - core reset in mid-traffic, 200 ps before an edge with both ports
       valid and ready and with a SHIFT write as the last core access, AHB
       accesses during it and right after, SHIFT and WEIGHT after it, a core
       reset while a core access waits
   * - ``+test=fabric_reset``
     - fabric reset in mid-traffic and at 16 points of a WEIGHT write (flow 0
       and the word's other flow unchanged, FLOW_SELECT reads 0), first
       access after it
   * - ``+test=reset_release``
     - an address phase during the synchronizer's hold, answered ERROR

A directed bench of the same top, ``batik_pifo_scrub_tb``, drives V past
2^16 and 2^17 between two scrub visits of a row, with one probe pair in each
of the 128 table rows (both halves of bank ``row % 16``) and V moved by a
helper flow of winv 16,383 at SHIFT 0, up to 65,535 an extract:

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Outcome required
   * - ``+test=unwritten``
     - tags left 65,532 behind V over four slow steps, then V moves 131,070
       within 6 cycles
     - every probe ranked V + inc
   * - ``+test=rewritten``
     - V moves 81,918 and waits out the scrub's passes, then moves 147,453
       within 12 cycles
     - every probe ranked V + inc
   * - ``+test=misread``
     - tags left 65,532 behind V, then V moves 196,605 within 12 cycles
     - each probe either V + inc (its row was visited during the move) or
       the misread Flast + inc, at least one misread, no more rows read as
       stale than the scrub can visit in the move, a long flow held by the
       window and released, every entry out once
   * - ``+test=bounds``
     - one probe of each pair tagged 1 and the other left at 0, so that at
       V = 65,537 they lie exactly 2^16 and 2^16 + 1 behind, held for 400
       idle cycles, then V moves 131,073 (2^17 + 1) within 12 cycles with
       the helper at winv 3, and edge probes tagged 2, which then lie
       exactly 3 x 2^16 behind
     - each probe 2^16 behind either V + inc or the misread Flast + inc, at
       least one misread, no more rows read as stale than the scrub can
       visit in the move, every probe 2^16 + 1 behind and every edge probe
       read at once ranked V + inc, an edge probe read after a misread one
       has held the enqueue port ranked V + inc in at least one row that
       the move did not visit, because the scrub wrote it while it lay
       exactly 3 x 2^16 behind, VIRTUAL_TIME at each planned V

Every run also checks a keeper flow's exact rank, the helper's ranks,
OCCUPANCY and VIRTUAL_TIME at the end, and the drain time. It is listed as
an extra bench in the sign-off configuration, so the sign-off's coverage and
mutants checks run it, and ``make scrub-bench`` runs it on the RTL.

Release 1.2 adds a directed bench of its own, ``batik_pifo_overrun_tb``,
which drives the patched design by its ports and reads SCRUB_STATUS over
AHB-Lite. It is an extra bench of the ECO's sign-off configuration, and
``make eco-bench`` runs it on the patched RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus and outcome required
   * - ``+test=e1``
     - the sequence of item E1 in *Batik-PIFO design review*, LATE = 1
   * - ``+test=e1_edge``
     - the same case one record step short of the bound, twice: LATE 0
       through the move and a wait of 400 cycles, 1 after an extract of 2
   * - ``+test=workload``
     - the testbench's workload at default weights, LATE 0 at ten points
       and at the end
   * - ``+test=backlog``
     - one flow at the line rate in 1,500-byte frames: scale 8 leaves LATE
       0, scales 14 and 16,383 set it
   * - ``+test=clear``
     - reads and writes of 0 leave LATE, a write of 1 clears it once the
       records have moved on, an event present at the write keeps it,
       SHIFT unchanged
   * - ``+test=clear_race``
     - a read and a clearing write placed in every core cycle around one
       event window: the last write that leaves LATE set lies as far after
       the first read of 1 as the window's result cycles give
   * - ``+test=e3``
     - the sequence of item E3 after three kinds of dropped access, each
       SCRUB_STATUS access ends OKAY within 200 fabric cycles
   * - ``+test=resets``
     - a core reset in traffic clears LATE, a fabric reset keeps it, also
       when it cuts a SCRUB_STATUS read
   * - ``+test=first_access``
     - SCRUB_STATUS answered like SHIFT at the first edge after each reset
   * - ``+test=map``
     - 0x01C served as a word only, every other size and offset and the
       unmapped words answered ERROR

Of 30 faults planted by hand in copies of the patched RTL, the runs catch
26. The four left are the new bit of ``target`` or ``request_target``
loaded in every cycle, which this design cannot turn into a hang because
the core decodes the low bits alone (the sign-off's equivalence and
crossings checks are the stated cover, not run on these copies), the
register block's status start without its ``early_access`` term, which only
a master that starts a transfer while the slave holds HREADYOUT low shows,
and the hold placed on word 126 instead of 127, which also stops the pass
from ending. ``workload`` moves V about 100 times less than the bound and
shows only that no event is false there. ``e1_edge`` and ``clear_race``
rest on the scrub's pass timing and the crossing's round trip as they are
today, with a margin of about 60 cycles and a sweep of 18 core cycles.

With ``+hold`` the bench checks the clearing rule of release 1.4 (section
Scrub overrun), and ``make rel14-bench`` and the sign-off configuration of
release 1.4 run it so. Where a run clears LATE after an overrun, a clearing
write with V at the event and one at the last V of the hold must leave LATE
at 1, and one after V has been moved past the hold, in steps small enough
for the records to keep up, must clear it. ``clear_race`` sends a sixth
extract so that the event ends in that cycle. On release 1.3 with ``+hold``
the seven runs that clear LATE fail, and so do ``clear``, ``map``,
``clear_race`` and ``e1_edge`` on copies of release 1.4's monitor whose hold
ends one step early or never ends.

With ``+sticky`` as well, which ``make rel15-bench`` and the sign-off
configuration of release 1.5 give, ``clear_race`` uses a pulse that does
not end by the 6-bit difference wrapping, since with the records' flags it
no longer does. Four extracts of 65,535 take V to 262,140 and raise the
event after the third. V then stands still for 800 core cycles, so that at
least three passes end and every record holds 262,140 with its flag clear,
while the hold keeps the event. Two extracts of 39,936 take V[17:16] two
steps on and end the event in the cycle of the sixth result, with V less
than 2^17 - 4,095 past the records. Reads are swept around the third
result and clearing writes around the sixth, with the checks above. The
run passes on releases 1.4 and 1.5 alike, and fails on a copy of release
1.5's monitor whose hold ends one step early.

Release 1.3 adds a directed bench, ``batik_pifo_revision_tb``
(``eco/tb/batik_pifo_revision_tb.sv``), which drives the patched design by
its ports and accesses REVISION over AHB-Lite. The run ``revision`` reads
REVISION directly after an ID read, ``write`` writes it and reads it back,
and ``core_reset`` reads it during a core reset and while STATUS.CORE_RESET
reads 1. ``first_access`` reads it in the first cycle after each reset ends,
``hold_window`` accesses it while the synchronizer still holds the register
block in reset, and ``unmapped`` accesses 0x024 and above and 0x020 with
other sizes. Each run requires the response and read data given in
*Batik-PIFO interface*. The patched copy of the testbench no longer counts
0x020 among its unmapped addresses. The bench is an extra bench of the
sign-off configurations of releases 1.3 and 1.4 (with ``+revision=00000140``
for 1.4), and ``make eco13-bench`` and ``make rel14-bench`` run it on the
patched RTL.

Release 1.4 adds a fault bench, ``batik_pifo_faults_tb``
(``eco/tb/batik_pifo_faults_tb.sv``), which drives the design by its ports:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=core_reset_refused``
     - a core reset low for two core edges, its fall swept in 50 ps steps
       over 120 points from 4.95 ns before to 1.0 ns after the address phase
       of a word write of 3 to SHIFT: SHIFT reads 8 after every point
   * - ``+test=core_reset_back_to_back``
     - two back-to-back SHIFT writes (5, then 3), the reset falling in 50 ps
       steps from 0.05 to 4.0 ns after the first write's OKAY, low for two
       core edges and then for three (160 points): SHIFT reads 8 after every
       point
   * - ``+test=core_reset_weight``
     - the sweep of the first run around a WEIGHT write of 411 to flow 2300
       right after its FLOW_SELECT write: the flow's WEIGHT reads 256
   * - ``+test=late_after_clear``
     - 96 idle flows' tags near 0, V moved 252,153 in about 40 cycles by flow
       4095 at WEIGHT 16383, LATE cleared after 2,000 idle cycles, then one
       packet of each idle flow: the clear does not stick while V stands
       still, and LATE reads 1 after every packet has left
   * - ``+test=stream_one_flow``
     - 1,000 enqueues of one flow with ``enq_valid`` held high and no
       dequeue: one a cycle, and every rank, also of one more enqueue after
       the stream, as the rank rules give it
   * - ``+test=stream_word_pair``
     - the same for 400 enqueues alternating between the two flows of a
       word. It also times the case that still waits (section Forwarding
       and table hazards) and prints its cycles with no bar.
   * - ``+test=stream_rotation``
     - the same for 1,000 enqueues over five flows of different words in
       turn and 1,000 over eight flows of one bank at random
   * - ``+test=near_flows``
     - for every flow bit and both orders, a flow and its one-bit neighbour
       one to four enqueues apart, also with the neighbour held in the
       table stage's second entry behind a waiting finish stage (24
       extracts), a flow meeting its own write-back on its read, and word
       partners five apart: every rank, and one more enqueue of each flow,
       as the rank rules give it, one enqueue a cycle, or exactly one lost
       cycle for each extract and each partner

A second bench, ``batik_pifo_reset_skew_tb``
(``eco/tb/batik_pifo_reset_skew_tb.sv``), models a fabric reset that reaches
the request register an edge later than the payload gate, which a
simulation without delays cannot show. It asserts ``fabric_rst_n`` just
before the edge at which a core access's request starts, and for that one
cycle forces the request register to the value that it would load without
the reset. ``replay_clear`` clears LATE, lets an overrun set it again and
starts a WEIGHT read so: LATE must stay 1. ``replay_write`` writes SHIFT,
resets the core and starts a WEIGHT read so: SHIFT must stay 8. The run
fails when the model finds no request start. The bench reaches inside the
design, so it is not a bench of the sign-off.

``make rel14-bench`` first runs every run of both benches on the RTL of
release 1.3, where each must fail, and then on release 1.4's. The fault
bench is an extra bench of the sign-off configurations of releases 1.4 to
1.6.
``near_flows`` answers a survivor of the sign-off's mutant check in the
write-back compare (``operand_flow[8]`` stuck at 0). It fails on that
mutant and on 14 other faults planted by hand in the compares, their valid
terms and the own-write test, and on release 1.3 only on its cycle counts.

Release 1.5 adds two runs to the fault bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=burst_wrap``
     - 96 idle flows in table words 3 to 98 leave tags at 1, LATE is cleared
       after 2,000 idle cycles, and flow 4090 at WEIGHT 16383 moves V to
       131,071 with two packets of 2,000 bytes, rests 20 cycles, and moves
       it to 372,473 with three more and one of 700 bytes, each packet
       requested alone. LATE must read 1 after the burst, after 2,000 idle
       cycles and a clearing write, and after one packet of each idle flow
       has left, at least one of them ranked from its old tag.
   * - ``+test=partner_streams``
     - insert-only streams of 1,000 packets with word partners five
       enqueues apart: periods of six (f, four others, f ^ 16), periods of
       ten (five flows, then their partners in order), the same in one
       bank, the two flows of one word every five enqueues, f returning one
       to four enqueues after f ^ 16 (also with f ^ 16 coming back five
       after itself), f ^ 16 returning one to four after itself with f
       five after it, and eight flows of four words of one bank at random.
       Each takes one enqueue a cycle, and every rank, also of one more
       enqueue of each flow after the stream, is as the rank rules give it.
       A last part meets partners around 24 extracts that hold the finish
       stage and checks the ranks only.

With ``+partner_wait=0`` the word partners of ``near_flows`` must lose no
cycle, and the sign-off configuration of release 1.5 and ``make
rel15-bench`` give it so. ``make rel15-bench`` runs the two new runs on the
RTL of release 1.4, where ``burst_wrap`` fails on LATE (0 after the clear
and at the end, with 29 of the 96 packets misread) and
``partner_streams`` on its cycle counts (1,166, 1,100, 1,100 and 1,199 for
the periodic streams), and then every run of the fault and reset-skew
benches on release 1.5's, together with the revision bench
(``+revision=00000150``) and the overrun bench (``+hold +sticky``).

A unit bench of the monitor, ``pifo_scrub_monitor_tb``
(``eco/tb/pifo_scrub_monitor_tb.sv``), drives its inputs directly and
compares every cycle with a model of the rules above: the event for every
``V - R >= 2^17``, counted without wrapping, none below ``2^17 - 4,095``
outside the hold, and the hold on word 127. ``make rel15-bench`` runs it on
release 1.5's monitor and on copies with a fault in the flags or the hold
on word 127, where it must fail.

Release 1.6 adds two runs to the fault bench:

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=partner_hold``
     - 96 idle flows in table words 3 to 98 leave tags near 1 and LATE is
       cleared. Flows 3,522 and 3,538, which share word 110, then alternate,
       one packet of 450 bytes every five cycles, each requested ten cycles
       after it was taken, 1,024 packets, so that V moves 230,400. LATE must
       read 0 after the stream, and after 400 idle cycles every idle flow's
       next packet must be ranked V + inc. A second part sends 3,522 once
       and then 3,538 alone, 225 bytes every five cycles, and checks the
       same for the idle flows and 3,522.
   * - ``+test=scrub_bursts``
     - eight trials, each after a core reset. Flow 4090 at WEIGHT 16383
       moves V to 105,532 with two packets, so every scrub read writes its
       row. Then 50 bursts of four enqueues of unused flows, after pauses
       of 4 to 7 cycles with ``deq_req_valid`` low, each opening with the
       two flows of the word that the scrub writes as the burst is read.
       Every burst must be taken in four consecutive cycles, and every rank
       is V + inc. Then four trials of eight short patterns each put the
       read of f on the scrub write of f's word while f finishes, while
       f ^ 16 is in the table stage or a multiply stage, while f carries
       f ^ 16's Flast and while f ^ 16 carries f's. Each packet must be
       taken in its planned cycle and every rank, also of one more packet
       of f and f ^ 16 read from the table, is as the rank rules give it.
       Last, two trials of eight enqueues each close a scrub write, V then
       moves 131,070 further within 128 cycles, and flows of the closed
       rows' other banks must be ranked V + inc.

``make rel16-bench`` runs the new runs on the RTL of release 1.5, where
``partner_hold`` fails on LATE (1 after each stream) and on the ranks (95
of 96 and 96 of 97 packets ranked from their old tags) and
``scrub_bursts`` loses 302 cycles in its 400 bursts and 18 in its
patterns, with every rank right, and then every run of
the fault and reset-skew benches on release 1.6's, together with the
revision bench (``+revision=00000160``) and the overrun bench (``+hold
+sticky``). Each of sixteen faults planted in a copy of the rank unit
(``tests/cases/rank_*.sed``) must then fail ``scrub_bursts`` or
``partner_hold``. The monitor's unit bench runs with ``+define+MONITOR_MARKS_ONLY``,
which holds word 127 for the marked entries alone, and must fail on copies
whose flags do not move with the records or that hold word 127 whatever
the marks.

The sign-off command runs the testbench on the RTL and the netlists, with
coverage and mutants, and checks equivalence, crossings, timing in both
modes, layout, the power grid and IR drop. CI runs on every landing:

- the model's own tests
- the function checks of the sign-off command (lock, design, bench,
  mutants and coverage)
- the flow at full size to the final layout, with the early sign-off check
  on the placed layout and the floorplan check
- the sign-off command's constrained, sdc, exceptions, macros, grid,
  routing and slack checks on the routed layout
- equivalence of the routed and the synthesized netlists with the RTL
  (``make equiv``)
- our own scripts below
- release 1.2's ECO on that routed layout through detailed routing and the
  final stage, the overrun bench, and the ECO's own checks below with
  equivalence of its routed and synthesized netlists to the patched RTL
  (``make eco-ci``)
- release 1.3's ECO on release 1.2's routed layout the same way, with the
  revision and overrun benches on its patched RTL and the spare checks
  (``make eco13-ci``)
- release 1.4 from its patched RTL through the flow at full size, the spare
  step and the final stage, with the early sign-off check on its placed
  layout, its fault, reset-skew, revision and overrun benches, and its own
  checks below with equivalence of its routed and synthesized netlists to
  the patched RTL (``make rel14-ci``)
- release 1.5 the same way, with its new fault runs first seen to fail on
  release 1.4's RTL and the monitor's unit bench (``make rel15-ci``)
- release 1.6 the same way, with its new fault runs first seen to fail on
  release 1.5's RTL (``make rel16-ci``)

Our own scripts cover what the sign-off command does not measure:

- a scan shift simulation through every chain of the routed netlist
  (``make scan-sim``), which traces each chain and its inversions
- a short four-state simulation of the RTL and of the routed netlist in
  which no control output (``enq_ready``, ``deq_req_ready``,
  ``deq_rsp_valid``, ``ahb_hreadyout``, ``ahb_hresp``) is unknown after
  reset (``make xcheck``)
- the hand-off report of every instance's cell with the approved list and
  the SLVT share (``make handoff-report``)
- a floorplan check of the placed design against utilization over the L,
  keep-outs, channels, tap reach, pin sides, macro orientation and spacing,
  supply layers, scan chains and routing layers (``make check-floorplan``),
  and of the routed design, whose utilization must lie within 62 +/- 0.5%
  (``make check-floorplan-routed``). On the layouts of releases 1.3 and 1.4
  it also holds the spare clusters' mix, ties, open outputs, flop clocks,
  reach, spread, halos and units and the opposite revision ties, and must
  first fail on a copy with one spare input left floating
  (``make eco13-checks``, ``make rel14-checks``). The scan
  tracer there must first fail on a copy with a spare flop's scan enable
  taken off its tie.
- a sort of the router's own markers into those against the notch and the
  rest, which fails on any of the rest, on markers against the notch that
  the pending list does not carry, and on a pending row with none left
  (``make router-markers``)
- the directed scrub bench on the RTL, whose misread and bounds runs must
  first fail on copies with the scrub rule of release 1.0 and with compares
  off by one at its bounds (``make scrub-bench``)
- the testbench's runs in four states on a copy of the RTL with the
  register-file gates held open, so that read data from a cycle without a
  read is unknown, which must first fail on a copy whose level 3 takes the
  word of a bank it did not read (``make gated-reads``)
- the worst setup slack of each critical loop, read from the whole
  sign-off run's own table (``make loop-slack``)
- the flow's static drop estimate with the macros charged as the sign-off
  charges them (``make power-grid``)

Each was first seen to fail on a planted fault. Known weaknesses:

- A rank bit stuck in the side-entry compare of slot 7 in the level-2
  refilled sort (``u_tree.u_level2.u_refilled_sort``) changes no output.
  The refilled register carries a side entry only to fill a hole. Its node
  then holds at most seven entries and slot 7 is unused, which forces that
  slot's compare result low. The same stuck bit on slot 3 or 6 fails the
  backtoback, fill_drain and workload runs. The mutants check proves the
  slot-7 mutant equivalent (``Property proved``) when its proof ends within
  the time limit, and lists it as a survivor when it does not. In run r17
  it was set aside by the check's own rule, and in r18, in the ECO's run
  r20, in release 1.4's run r26, in release 1.5's run r28 and in release
  1.6's run r30 it survived.
- An inverted clock pin on the read-data clock gate of the core access
  (``u_core_access.u_data_gate``) changes timing only, and no simulation
  without delays can show it. The gated clock then rises at the falling
  edge of ``core_clk`` in the cycle in which ``finish`` is high.
  ``finish_data`` comes from registers that change only at rising edges,
  and the fabric samples the read data only after the acknowledge, which
  rises half a cycle later. Static timing shows the fault. On a synthesized
  copy with it, the read-data registers are endpoints of the inverted clock
  (``u_core_access.read_data[0]$_DFF_P_ (rising edge-triggered flip-flop
  clocked by core_clk')``), and the path from the core access's state
  register is captured at 454.5 ps instead of 909 ps. With ideal clocks
  that path keeps 115.9 ps of setup slack. The fault therefore passes every
  check while the half-cycle path fits, and fails the sign-off's slack
  check (setup) when it does not.
- The four-state netlist check drives idle inputs only.
- The scan simulation checks shift, not capture.
- A gated register file keeps its read data when its read port is not
  clocked, where the simulation model returns unknown data after an edge
  with the read enable low, so the testbench on the design as built cannot
  show a use of read data from a cycle without a read. ``make gated-reads``
  covers that: it holds the register-file gates open in a copy of the RTL
  and passes the testbench's eleven runs in four states only if no unknown
  read data reaches a checked output. It covers only what those runs reach.
- The scrub bench's bounds run meets each bound of the far compare at one
  value of V (65,537 for tags 2^16 and 2^16 + 1 behind, 196,610 for tags
  3 x 2^16 behind). ``make scrub-bench`` requires the misread run to fail
  on the rule of release 1.0, and the bounds run to fail on a compare that
  rewrites tags exactly 2^16 behind, one that leaves tags 2^16 + 1 behind
  and one that leaves tags exactly 3 x 2^16 behind. A compare that also
  rewrites tags 3 x 2^16 + 1 behind failed the bounds run once by hand and
  is not repeated by make. Which rows the scrub visits during a move, or while a misread probe holds
  the enqueue port, depends on the scrub pointer and the round-trip time,
  so the bench checks counts of rows rather than each row, and the upper
  bound is seen only in rows visited while the port is held. The tags
  2^16 + 1 behind start from the reset sweep's 0 rather than from a
  write-back.
- An enable held high on a register-file gate costs power and changes no
  output, so no simulation can show it. The sign-off's power figure on the
  workload shows it, by group (``scripts/power_groups.py``).
- The reset-skew bench models a late reset at the request register alone.
  The other endpoints that cross within a cycle of a reset were read in the
  RTL, not simulated with a skew (section Fabric reset alone).
- Sixteen faults planted in release 1.6's closed writes, their filters
  and the carried Flasts' live test (``tests/cases/rank_*.sed``) each fail
  ``scrub_bursts``, or ``partner_hold`` for a carried Flast written without
  the live test, and ``make rel16-bench`` repeats them. Release 1.5's 27
  faults planted by hand in its carried-Flast logic are not repeated by
  make. The fault bench killed 24 of them and the monitor's unit bench one
  more, and the two left were equivalent to release 1.5. Release 1.6 drops
  the first (the match with the table stage's second entry), and the second
  (the order of a carried Flast and a value from the write registers) now
  matters, which ``scrub_bursts`` shows. Of three faults planted in the
  records' flags, ``burst_wrap`` and the overrun bench kill two, and the
  unit bench the third (a flag not moved from ``record[0]`` to
  ``record[1]``), which the fault bench cannot show because V stands still
  after its burst and the hold keeps the event.
- ``scrub_bursts`` aims its bursts and patterns at the scrub's rows from a
  model of the scrub's timing, a lag of 139 cycles after the core reset and
  the stalls that finish writes cause. If that timing changes, the run can
  pass without meeting a scrub write. The closed-row part also needs V to
  pass the bound within 128 cycles of the first closed write, and fails
  when it does not.
- ``burst_wrap`` depends on which rows the scrub reaches during its
  20-cycle rest. It requires at least one misread, and on release 1.4 it
  sees 29. ``partner_streams`` times its last part, with the finish stage
  held by extracts, only as a print.
- ``core_reset_back_to_back`` fails on release 1.3 only with the fabric
  clock's edges 0.24 to 0.54 ns after a core edge, and the run uses 0.442
  ns. Its points with the reset low for three core edges pass on both
  releases. No sweep point of the three core-reset runs is answered OKAY,
  so the case of an OKAY wiped by the reset is seen only in the first write
  of ``core_reset_back_to_back``.
- ``late_after_clear`` misreads 4 of the 96 tags on release 1.3, not most of
  them, because the first misread packet to leave moves V past the 2^18
  wrap and the later tags then read as behind. It requires LATE, not a
  count of misreads.
- The overrun bench's ``backlog`` run with ``+hold`` expects the bound to
  still be passed when the scale-14 backlog has drained. That rests on the
  pass timing as it is today, not on a rule of the specification.

The block is one level, so its own timing is the flat timing and no separate
flat run is needed.


Open items
==========

- The router's own count marks each of the 35 pins on the notch's inner
  edges against the notch (section Floorplan, Pins). The sign-off's routing
  and DRC checks pass at those pins.
- Global routing ends with a few tracks of overflow, in the strip between
  the north band and the level-1 and level-2 columns on release 1.1's layout
  (6 in run r12, 8 in run r16), 7 on release 1.4's layout (run r26), whose
  tightest area is at (81, 42) um, 3 on release 1.5's (run r28), whose
  tightest area is at (31, 85) um, and 1 on release 1.6's (run r30), at
  (129, 79) um. Detailed routing leaves no other marker.
- Release 1.6 leaves 8.9 um2 below the routed ceiling of 62.5% (section
  Spare cells), so a later release with more logic needs area found
  elsewhere or fewer top-up clusters.
