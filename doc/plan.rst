=========================
Cetus-URPF specification
=========================

Cetus-URPF checks the IPv4 source address of every packet from the four pipes of the router against one shared
prefix table. For each request it returns a unicast reverse-path-forwarding verdict, strict, loose, or loose
without the default route, 24 cycles after the request was accepted. The block is flat, built in ASAP7 and clocked
at 1.25 GHz.

The table is a multibit trie. A root table indexed by the top 11 address bits is followed by four node levels of
5, 5, 5 and 6 bits, each node a pair of bitmaps with base pointers, so a child or leaf is found by counting the ones
below the slot. The leaf gives an 8-bit result, and the result points into a table of 64-port ingress bitmaps. Two
identical walk lanes each hold a full copy of the table in seven SRAM macros, so the block does two lookups per
cycle. One cycle in 32 carries no lookups. That cycle is kept for the update engine, which takes table commands
from an APB4 port and writes both copies at once.

Every lookup takes the same path through a lane, whatever the depth of its prefix, and the lane reads one macro
every two cycles. The walk therefore has a fixed length, and a small window per pipe puts the verdicts back in
acceptance order and releases each one at the fixed latency. This document is the specification of record for
release 1.1, which gives mode 3 its own check and adds the default-route register. The ports and registers are
specified in the Cetus-URPF interface, macro and pin positions and the power grid in the Cetus-URPF floorplan, and
the findings of the design review in the Cetus-URPF design review.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - unit
     - instances
     - job
   * - ingress (``urpf_ingress``)
     - 4
     - Two-entry queue whose entries are the input registers at the pins. Gives the registered ``req<p>_ready``
       and passes the window index of each accepted request along with it.
   * - request crossbar (``urpf_req_xbar``)
     - 1
     - Round robin over the four queue heads. Grants up to two heads per cycle, the first to lane 0 and the
       second to lane 1, and none in the reserved cycle.
   * - lane (``urpf_lane``)
     - 2
     - Root stage, four node stages (``urpf_node_stage``), result stage with the default-route register, bitmap
       stage and verdict register, with seven macros behind their wrappers.
   * - response crossbar (``urpf_rsp_xbar``)
     - 1
     - Routes each lane's verdict to the window of its pipe, on a separate write port for each lane.
   * - window (``urpf_window``)
     - 4
     - ``WINDOW_DEPTH`` entries of tag and verdict, and the output register at the pins.
   * - update engine, APB side (``urpf_update_apb``)
     - 1
     - APB4 slave, staging registers, status, command handshake (``apb_clk``).
   * - update engine, core side (``urpf_update_core``)
     - 1
     - Slot counter, command register, tokens, write-data bus, readback (``core_clk``).
   * - resets and crossings
     - 
     - ``urpf_reset_sync`` for each domain, ``urpf_sync`` on every single-bit crossing, ``urpf_clock_gate`` for
       every clock gate.

Pipeline
========

A request is accepted in cycle *c* and written into its queue entry at edge 0, the clock edge that ends cycle *c*.
Edge *k* is the edge that ends cycle *c + k*. The request waits *w* cycles in the queue and enters a lane at edge
1 + *w*. From there every stage is one edge, with no stall, until the verdict is written into the window.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - work
   * - 0
     - Request captured in its queue entry.
   * - 1 + *w*
     - Lane entry register.
   * - 2 + *w*
     - Root macro samples its address (``a[31:21]``).
   * - 3 + *w*
     - Root data register (L1 pointer, default leaf, child valid).
   * - 4 + *w*
     - L1 macro samples its address (the root pointer).
   * - 5 + *w*
     - L1 count register: child bit, leaf bit, the ones in each half of the masked child and leaf bitmaps,
       both bases.
   * - 6 + *w*
     - L2 macro samples the child base plus both half counts. The best leaf is updated in the same cycle.
   * - 7 + *w*, 8 + *w*
     - L2 count register, L3 address.
   * - 9 + *w*, 10 + *w*
     - L3 count register, L4 address.
   * - 11 + *w*
     - L4 count register.
   * - 12 + *w*
     - Result macro samples ``best[10:3]``. All 11 bits of best are registered at the same edge.
   * - 13 + *w*
     - Result byte selected and registered. Best compared with the lane's default-route register, and the match
       registered.
   * - 14 + *w*
     - Bitmap macro samples the bitmap index (result bits 6:0). Hit and match move on.
   * - 15 + *w*
     - Ingress port's bit selected and registered. Hit and match move on.
   * - 16 + *w*
     - Verdict register at the lane output.
   * - 17 + *w*
     - Response crossbar, window entry written and marked arrived.
   * - 23
     - Output register loaded from the window.

The response is at the pins in cycle *c* + 24. We count the latency from the acceptance cycle to the response
cycle, so both port registers are inside the 24 cycles (edges 0 to 23). Note that the output register does not
depend on *w*. It is loaded by an emit counter that runs 23 entries behind the accept counter, and the window
absorbs the queue wait.

The default-route match of mode 3 is made in the result read cycle, from the register that takes best at the edge
at which the result macro samples its address. It then travels to the verdict register as a flag beside the hit,
and the verdict takes it as one more term. The match adds no stage, so the latency above and the throughput below
hold for every mode. Release 1.0 used only the byte select of that register, and synthesis removed its upper 8
bits.

The slot bits of every level are known at lane entry, so the mask of each level is decoded a stage ahead. The
first cycle of a node stage reads the macro, masks both bitmaps below the slot and counts the ones in the low and
the high half of each separately. The second cycle adds the base and both half counts, picks child or leaf and
drives the next macro's address. Splitting the count this way moves its last adder into the second cycle, which
has more room.

Queue wait
----------

The crossbar keeps a pointer *p*. In each cycle it scans the heads in the order *p*, *p* + 1, *p* + 2, *p* + 3
(mod 4), grants the first requesting head to lane 0 and the second to lane 1, and moves *p* to one past the last
head it granted. In the reserved cycle it grants nothing and *p* holds. We show that *w* is at most 4.

First, a head that requests in a non-reserved cycle and is not granted is granted in the next non-reserved cycle.
It was passed over because two other heads were granted ahead of it in the scan. The pointer then moves to one
past the second of those, so in the next scan the only queue that can come before it is one that lay between the
second grant and it. With four queues there is at most one such queue, so the head is first or second and is
granted. A reserved cycle in between changes neither the pointer nor the heads.

Second, the request has at most one entry ahead of it. Ready in cycle *c* means the queue held at most one entry,
because the ready register is high only when the count after the cycle's accept and grant is below 2.

Third, the slot counter marks one cycle in 32 as reserved, so any five consecutive cycles contain at most one
reserved cycle.

The entry ahead, if any, is a head from cycle *c* + 1 on and is granted within two non-reserved cycles. The
request then becomes head and is granted within two more. That is at most four non-reserved cycles, which fit in
cycles *c* + 1 to *c* + 5 together with at most one reserved cycle. The grant is therefore in cycle *c* + 5 at
the latest, the lane entry is at edge 5, and *w* <= 4.

The window entry is written at edge 17 + *w* <= 21. The output register reads it at edge 23, so an entry written
at edge 22 would still be in time. This leaves one spare stage. Any stage added to the lane for timing uses it up,
and 17 + *w* must stay at or below 22. An assertion in ``urpf_window`` checks at every emission that the entry's
verdict has arrived.

Window depth
------------

An entry's index is the pipe's accept counter in the acceptance cycle. The counter advances every cycle, not on
acceptance, so the index of a request accepted in cycle *c* is *c* mod ``WINDOW_DEPTH``. The entry is taken at
edge 0 and released when the output register loads it at edge 23, so it lives 24 cycles. The same index comes up
again ``WINDOW_DEPTH`` cycles after acceptance. A depth of 24 or more therefore never meets a live entry, even
for a pipe that sends in every cycle, and the window never holds ready low. Throughput does not depend on the
depth. The specification accepts 16 to 48 entries, and we keep the range 24 to 48 because a depth below 24
would reuse a live entry.

The statement of work, Scope, estimates about 50,000 instances. Each extra entry adds about 150 instances over the
four windows, so even the largest legal depth, 48, leaves the block at about 20,000 instances after synthesis
(19,628 in the first synthesis at depth 48). The planned size is therefore about 20,000 instances, and the
specification's cell ceiling of 40,000 is twice that. We keep the function as it is rather than pad it to the
estimate.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - smallest depth that never stalls
     - 24
   * - legal range of ``WINDOW_DEPTH``
     - 24 to 48
   * - chosen depth (the RTL's default)
     - 48
   * - instances after synthesis at depth 32 and at depth 48, macros aside
     - 17,169 and 19,628 (synthesis runs of commits ``ba2ac9c`` and ``35918d1``)

Throughput
----------

The lanes take two lookups in each of 31 cycles out of 32, which is 2 x 31/32 x 1.25 GHz = 2.42 G lookups/s. The
four pipes at 595 Mpps each need 2.38 G lookups/s. The bench reports ``lookups_per_cycle`` as the requests
accepted over its measured window divided by the non-reserved cycles in it. With all four pipes holding valid
high, the queues stay full, every acceptance becomes a lane entry a few cycles later, and the figure is 2.000 when
the crossbar is work-conserving.

Table format and walk
=====================

Each lane holds one copy of the table and of the default-route register. The macros have no write mask, so every
write replaces a whole word.

.. list-table::
   :header-rows: 1
   :widths: 14 8 20 58

   * - memory
     - target
     - macro
     - word
   * - root
     - 0
     - ``fakeram7_2048x39``
     - [7:0] L1 node pointer, [18:8] default leaf index, [19] child valid, [38:20] reserved
   * - L1, L2, L3
     - 1, 2, 3
     - ``fakeram_256x128``
     - [31:0] child bitmap, [63:32] leaf bitmap, [71:64] child base, [82:72] leaf base, [127:83] reserved
   * - L4
     - 4
     - ``fakeram_256x128``
     - [63:0] leaf bitmap, [74:64] leaf base, [127:75] reserved (no children)
   * - result
     - 5
     - ``fakeram_256x64``
     - eight results of 8 bits, result *r* in bits 8\ *r* + 7 to 8\ *r*. Result bit 7 is valid, bits 6:0 the
       bitmap index.
   * - bitmap
     - 6
     - ``fakeram7_128x64``
     - bit *q* is set when ingress port *q* is allowed
   * - default route
     - 7
     - 12 flops
     - [10:0] leaf index *D* of the default route, [11] enable

The address splits into the root index ``a[31:21]`` and the slots L1 = ``a[20:16]``, L2 = ``a[15:11]``,
L3 = ``a[10:6]`` (5 bits each) and L4 = ``a[5:0]`` (6 bits). In the walk below, ``bm[v-1:0]`` is the part of a
bitmap below slot *v* (empty when *v* is 0, with a count of 0), and every add wraps to the width of its result.

::

   best   = root.leaf                      # 11 bits
   active = root.child_valid
   ptr    = root.pointer
   for level in L1, L2, L3:                # node = level[ptr], read only while active
       v = slot of this level
       if active and node.leaf_bm[v]:
           best = node.leaf_base + popcount(node.leaf_bm[v-1:0])     # mod 2048
       if active and node.child_bm[v]:
           ptr = node.child_base + popcount(node.child_bm[v-1:0])    # mod 256
       else:
           active = 0
   # L4, 6-bit slot, leaves only
   if active and node.leaf_bm[v]:
       best = node.leaf_base + popcount(node.leaf_bm[v-1:0])
   result = byte best[2:0] of RESULT[best[10:3]]
   hit    = result[7]
   bit    = bit port of BITMAP[result[6:0]]
   dflt   = DEFAULT.enable and best == DEFAULT.leaf
   pass   = 1 if mode == 0, hit if mode == 1, hit and bit if mode == 2, hit and not dflt if mode == 3

The result and bitmap memories are read for every lookup. A node level is read only while the walk is still
active, and a walk that stops early carries its leaf through the remaining stages.

Mode 3 is the loose check without the default route. Software gives the default route (0.0.0.0/0) a leaf index
*D* of its own, and the leaf pushing puts *D* into the default leaf field of every root entry that no longer
prefix covers. As long as no other leaf uses *D*, a walk whose best leaf is *D* has matched the default route
alone, and mode 3 fails it. With the enable at 0, mode 3 gives the verdict of mode 1. Release 1.0 reserved mode 3
and checked it as strict.

Example
-------

Take the source 10.1.2.3 (``0x0A010203``) from ingress port 12 in strict mode. Its root index is 80, its L1 slot
is 1 and its L2 slot is 0. Suppose the table holds 10.0.0.0/8 as leaf 1, 10.1.0.0/16 as leaf 2 and 10.1.0.0/21 as
leaf 6, with these words:

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - read
     - word
     - effect
   * - root[80]
     - pointer 4, default leaf 1, child valid 1
     - best = 1, ptr = 4, walk active
   * - L1[4], slot 1
     - child bitmap ``0x83`` (bits 0, 1, 7), child base 9, leaf bitmap ``0x0A`` (bits 1, 3), leaf base 2
     - leaf bit 1 is set, best = 2 + 0 = 2. Child bit 1 is set, ptr = 9 + 1 = 10 (bit 0 lies below the slot).
   * - L2[10], slot 0
     - child bitmap 0, leaf bitmap ``0x1``, leaf base 6
     - best = 6 + 0 = 6. No child, so the walk stops and L3 and L4 are not read.
   * - RESULT[0], byte 6
     - bits 55:48 hold ``0x85``
     - hit = 1, bitmap index 5
   * - BITMAP[5]
     - bit 12 set
     - pass = 1

The response carries ``hit`` = 1 and ``pass`` = 1. The same request from port 13, with bit 13 of BITMAP[5]
clear, would get ``pass`` = 0 in strict mode and ``pass`` = 1 in loose mode. The lookup of the reference model
returns these three verdicts for the words above.

For mode 3, let the default route be leaf 7 and the default-route register hold ``0x807`` (enable set, *D* = 7).
The request above ends on leaf 6 and passes in mode 3 from either port. The source 192.0.2.1 has root index 1536.
If root[1536] holds default leaf 7 with no child and byte 7 of RESULT[0] is valid, that walk ends on leaf 7 with
``hit`` = 1. It passes in loose mode and fails in mode 3.

Table updates
=============

Software stages a target, an index, a lane for reads and a word of up to 128 bits in APB registers and then
writes a command: write, fill or read. The command crosses to ``core_clk`` through a four-phase request and
acknowledge handshake. The core copies the whole payload into its command register in the cycle after it sees
the synchronized request, and from then on nothing on the APB side has to hold still. Staging writes are refused
while a command is busy, which keeps the payload stable until the core has copied it.

Tokens
------

A 5-bit slot counter in the core, reset to 0 and advancing every cycle, marks the reserved cycle when it reads 31,
and the crossbar grants no lookup then. The counter reads 0 in the first ``core_clk`` cycle after a core reset, so
the first reserved cycle is the 32nd cycle after the reset. If the command register holds a token that is ready, the
token enters the entry registers of both lanes at the end of the reserved cycle, in place of a lookup, and walks
each lane in step with the lookups. A write or read command sends one token. A fill sends one token for each index
from INDEX to LAST, one per reserved cycle. A token is only sent from a command register that is at least two cycles
old.

Every macro is accessed at a fixed offset from lane entry: root at +1, L1 at +3, L2 at +5, L3 at +7, L4 at +9,
result at +11 and bitmap at +13 edges. At its target's offset the token writes the macro (chip enable and write
enable high, the token's index as address, the write-data bus as data) or reads it, in both lanes in the same
cycle. A target 7 token does the same to the default-route register, at the result memory's offset. A lookup never
reaches the same macro at the same edge, because the token holds the lane entry that a lookup would have used. A
read token's word is taken from the lane named in TARGET, zero-extended to 128 bits, into the readback register.
The acknowledge rises 16 cycles after the last token has entered the lanes, and for a read only once the readback
register holds the word. By then every write of the command has landed in both lanes.

Visibility
----------

A lookup sees exactly the writes whose token entered its lane before it. A token and a lookup entering at edges
*t* and *l* reach each macro at *t* + *k* and *l* + *k*, and *t* never equals *l*, so the order of lane entry
decides every read against every write. Both lanes take the token at the same edge, which makes the rule the same
for either lane.

The default-route register follows the same rule. It loads at *t* + 11, and a lookup samples its match at
*l* + 12 from the value the register held after *l* + 11. For *t* < *l* the write is at or before *l* + 10 and is
seen, and for *t* > *l* it comes at *l* + 12 or later and is not.

An in-place write therefore takes effect for lookups by lane entry, not by root read. A lookup that entered
earlier reads the old word even when the new word lands in a level that it reaches later. A fill can be seen half
done, since its indices are written 32 cycles apart.

Copy-on-write is the normal way to change routes. Software writes the new nodes, results and bitmaps into slots
that no root entry reaches, then publishes them with one root-entry write. A lookup that entered before the
publishing token reads the old root entry and walks only old words. It reads its last macro 13 edges after entry,
and the next token enters at least 32 cycles after the publishing one, so a later write into a freed slot cannot
reach it. A lookup that entered after the publish reads the new root entry, and every word it can reach was
written by an earlier token. Each lookup therefore sees the table wholly before or wholly after the publish. The
order that this gives at the ports, where it is partly free, is stated in the Cetus-URPF interface, Where requests
meet.

Write-data bus
--------------

A 128-bit bus runs from the command register to the write-data pins of all 14 macros and to both default-route
registers, each taking the low bits it needs (39 for the root, 128 for the nodes, 64 for result and bitmap, 12 for
the register). The command register is loaded only when a command is taken, and a token is sent only once it is two
cycles old. The bus therefore holds its value from at least two cycles before the first write token enters a lane
until the command ends, and the earliest write, at the root, follows lane entry by one more edge. We time the bus
as a two-cycle path, with a setup multiplier of 2 and the hold check kept at the launch edge. The exception names
the default-route registers' data inputs beside the macros' write-data pins. Assertions in ``urpf_update_core``
check the window in every cycle: no write token enters a lane within two cycles of a command load, and the command
register is never loaded while a command is active.

Default-route register
----------------------

Each lane keeps its own copy of the register next to its result stage. The copies are clocked from the lane's
ungated ``core_clk``, the clock of the token and lookup valid bits, and load through an enable. The result stage's
gated clock runs only while a lookup is in the stage, and a token never is, so a copy on that clock would miss a
write made with no traffic, as at bring-up. No clock gate is added.

Clocks, resets and test
=======================

.. list-table::
   :header-rows: 1
   :widths: 16 22 62

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 0.8 ns (1.25 GHz)
     - ingress, crossbars, lanes, windows, core side of the update engine
   * - ``apb_clk``
     - 10 ns (100 MHz), asynchronous to ``core_clk``
     - APB side of the update engine
   * - scan shift
     - 10 ns on both clocks
     - every flop, with ``scan_en`` high

Crossings
---------

Every single-bit crossing goes through ``urpf_sync``, two flops without reset. The multibit payloads cross as
qualified data and are never sampled while they can change.

.. list-table::
   :header-rows: 1
   :widths: 28 18 54

   * - signal
     - direction
     - crossing
   * - request
     - APB to core
     - ``urpf_sync``
   * - event acknowledge
     - APB to core
     - ``urpf_sync``
   * - acknowledge, event, core busy
     - core to APB
     - ``urpf_sync`` each
   * - payload (op, target, lane, index, last, data: 156 bits)
     - APB to core
     - Copied by the core one cycle after it sees the synchronized request. Held still by the refusal of
       staging writes while busy.
   * - readback word (128 bits)
     - core to APB
     - Copied into READ0..READ3 when the APB side sees the synchronized acknowledge of a read. The core holds it
       from before the acknowledge rises until the next read command.

Each qualified crossing is bounded by a maximum delay of one core period with its hold check removed. This is
safe because the data has been still for at least two cycles of the receiving clock when it is sampled.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and may be asserted at any time. Each is synchronized in its own
domain by ``urpf_reset_sync``, two synchronizer flops and one more register, and then applied synchronously,
since the ASAP7 scan flops have no asynchronous reset. The synchronizer gives ``rst`` (the logic is in reset in
this cycle) and ``rst_next`` (it will be in reset in the next). Registers that drive a ready, a valid or
``apb_pready`` use ``rst_next``, so those outputs are low in every cycle in which their logic is in reset and
high again in the first cycle after it.

A core reset clears the queues, the lane valid bits, the accepted bits of the windows, the command state, the slot
counter, the tokens and the crossbar pointer (to 0), so every lookup in flight is dropped. It keeps the tables and
the default-route registers. The core's ``armed`` flag is reset to 0, is set in every cycle in which the
synchronized request is low and is cleared when a command is taken. A command is only taken while it is set, so a
request that was already high when the core reset ended is not taken until it has been low.

An APB reset clears the staging registers, the request, the status, READ0..READ3 and the event acknowledge. It does
not reach the core, so a command that the core has taken finishes there. The APB side reads busy until the core's
acknowledge and busy have both returned low, and the next command cannot meet the acknowledge of the last one.

The default-route registers have no reset, like the macros, so neither reset changes them. After power-up they
are unknown until written, as the tables are, and bring-up writes target 7 with the rest of the table. Clearing
them on a core reset was considered and rejected. Mode 3 would then pass sources that match only the default route
for as long as software takes to see STATUS.core_reset and write the register again.

What each reset and the first cycle after it look like at the ports, and the rule that the ``armed`` flag applies
to the command handshake only, are stated in the Cetus-URPF interface, Resets.

Core-reset event
----------------

A core reset must reach the APB side even when it is too short for any ``apb_clk`` edge to sample it. The core
keeps an event level for this, with its own four-phase handshake against an event acknowledge from the APB side.
Its registers have no reset. A core reset marks an event pending. The event level rises while the event is pending
and the synchronized acknowledge has been seen low, and it falls once the synchronized acknowledge is high after
the reset has ended. The APB side raises its acknowledge when it sees the event high, and at that edge it sets the
sticky flag and, if a command request is still up without an acknowledge, drops it and sets aborted. It lowers the
acknowledge when it sees the event low. Busy includes both the event and the acknowledge, so a core reset of any
length during a command ends the command as aborted and returns busy to 0.

A core reset that arrives while the acknowledge of an earlier event is still high leaves the event pending. The
level rises only after that acknowledge has fallen, so neither side waits on the other, and the APB side sees the
new event. Resets that overlap the handling of an event that is still high are reported as that one event. While
the event is pending the core takes no command.

Scan and clock gates
--------------------

The design is full scan. Every flop is swapped for a scan flop after the floorplan and stitched by location after
global placement into 16 chains. Chains 0 to 14 hold the ``core_clk`` flops in chains of about equal length, and
chain 15 holds the ``apb_clk`` flops, so no chain crosses a domain and no lockup latch is needed. No chain ends on
the first flop of a synchronizer. The scan ports are in the RTL with ``scan_out`` tied low.

Clock gates are placed only through ``urpf_clock_gate``, which wraps ``ICGx1_ASAP7_75t_L`` with its test enable
on ``scan_en``. We gate the window entry data, the lane data registers while their stage is idle and the staging
registers. The default-route registers are the one exception in the lane data, for the reason given under
Default-route register. Where a gated register has a reset, the synchronized reset is part of the gate's enable,
so that four-state simulation sees it reset.

Timing budget
=============

The targets are the slow corner (SS, 0.63 V, 100 C) with 5% OCV, 25 ps of setup uncertainty, and 8 ps of hold
uncertainty at the fast corner. One ``core_clk`` cycle leaves 800 - 25 = 775 ps. Flop figures below are read from
the kit's SS Liberty for ``SDFHx1_ASAP7_75t_L`` at a moderate load (about 65 ps clock to output, about 25 ps
setup). The macro views are typical only, so we add 10% to their delays.

Node step
---------

A node step is split over two cycles. The read cycle ends in the count register and the address cycle ends at
the next macro.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (ps)
     - read cycle
     - address cycle
   * - launch: macro clock to output (218 + 10%)
     - 240
     - 
   * - launch: count register clock to output
     - 
     - 65
   * - mask and half counts (64-bit bitmap in L4)
     - 450
     - 
   * - three-input add, select, wire to the next macro, hold buffers
     - 
     - 380
   * - capture: count register setup
     - 25
     - 
   * - capture: macro setup
     - 
     - 50
   * - sum
     - 715
     - 495
   * - left of 775
     - 60
     - 280

The logic figures are allowances, not results. The read cycle is the tight one. Its 60 ps must cover the wire from
the macro's outputs and the 5% OCV on the cell path (about 25 ps). The address cycle keeps a larger margin for the
wire that leaves the lane channel for the next macro's pins.

Port budgets
------------

Every pipe port has a register at the pin. The 420 ps of input delay and 380 ps of output delay are outside the
block, and the registers on pipe ports must lie within 30 ps of their mean clock arrival.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - item (ps)
     - input
     - output
   * - cycle less uncertainty
     - 775
     - 775
   * - outside the block
     - 420
     - 380
   * - port register skew
     - 30
     - 30
   * - register setup or clock to output
     - 25
     - 65
   * - 5% OCV on the path inside
     - 15
     - 15
   * - left for the wire and buffers inside
     - 285
     - 285

The APB ports have 4 ns outside the block each way, out of 10 ns.

Hold
----

Hold is checked at the fast corner with 8 ps of uncertainty. The macros ask for 50 ps of hold on every input,
so each macro address and control pin gets a few hold buffers. Their delay at the slow corner is part of the
380 ps of the address cycle. LVT is the base flavor for logic and clock buffers, and SLVT is held to at most 28%
of instances.

Post-route margins
------------------

The last repair of the flow runs on the routed and extracted layout, in both modes at the slow and fast corners.
It is asked for only where a figure falls below its margin, and the margins come from how closely the flow's own
timing of the extracted layout has matched sign-off's slack on the same layout. Three layouts were timed both ways.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout (flow run, sign-off run)
     - setup, flow (ps)
     - setup, sign-off (ps)
     - hold, flow (ps)
     - hold, sign-off (ps)
   * - U1, S1
     - +33.7
     - +35.3
     - +9.1
     - +8.4
   * - G1, S2
     - +40.6
     - +40.1
     - +8.7
     - +8.9
   * - G2, S4
     - +40.5
     - +40.4
     - +9.1
     - +9.1

Setup is at SS and hold at FF. The largest difference was 1.6 ps for setup and 0.7 ps for hold, and the flow was
optimistic by at most 0.5 ps and 0.7 ps. With only three layouts behind these figures, we take twice the largest
difference in either direction and round up to whole picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - margin
     - reason
   * - setup slack, both modes, SS and FF
     - 4 ps
     - 2 x 1.6 ps
   * - hold slack, both modes, SS and FF
     - 2 ps
     - 2 x 0.7 ps
   * - slew, left of the limit
     - 10%
     - as in the repair on global routes; sign-off reads the same Liberty and SDC limits
   * - capacitance, left of the limit
     - 10%
     - as for slew

The hold margin covers the difference between the flow and sign-off on this block alone. It does not cover the
chip's own timing of the block's ports, which the integration notes treat.

Size estimate
=============

The count below is from the units at a window depth of 32, before synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - unit
     - flops
   * - ingress queues
     - 4 x 109: two entries of 53 bits (address, port, mode, tag, window index) and three control bits
   * - windows
     - 4 x 405: 32 entries of 12 bits (accepted, arrived, tag, pass, hit), two 5-bit counters and the 11-bit
       output register
   * - lanes
     - 2 x 1,070: about 780 bits of stage registers carrying the request and the walk state, 160 bits of slot
       masks decoded a stage ahead, and the 128-bit readback capture
   * - update engine
     - 660: staging, status and READ registers on the APB side (about 330), command and readback registers and
       control in the core (about 330)
   * - crossbar pointer and slot counter
     - 7
   * - total
     - about 4,900

With about 10,000 combinational cells (popcounts, selects, the window read muxes, APB decode, and buffers on the
write-data bus and macro pins) and about 170 clock gates, we expect about 15,000 standard cells and about
3,000 um2 of cell area. The statement of work's estimate of 50,000 instances is above this, so the planned size
is taken from synthesis instead (see Window depth above). The netlist behind the first placement, run P1 of the
Cetus-URPF runs, came out slightly above this count, and the Cetus-URPF floorplan, Outline, sizes the outline from
the netlist.

Verification
============

The specification and the reference model (``model/urpf_model.py``) come first, and the self-checking testbench
(``tb/cetus_urpf_tb.sv``) is written from them by someone other than the RTL's author. The bench drives the four
pipes and the APB port and keeps a shadow of both table copies. In every run it checks each response against the
walk of the shadow table, including its tag and its cycle (acceptance plus 24), checks ``req<p>_ready`` in every
cycle of a core reset and in the first cycle after it, and checks ``apb_pready`` around every APB reset. For a
lookup accepted while a command is pending, from its access edge to its done status, the bench accepts the verdict
of the old or of the new table and nothing else. That is the rule at the ports in the Cetus-URPF interface, Where
requests meet. The bench also times every command that no reset interrupts. From its own model of the slot counter
it finds the ``apb_clk`` edge that sets done, by the completion time in the Cetus-URPF interface, Commands, and
requires done in every STATUS read whose access edge comes after that edge and in none before. The finer rule by
lane entry is not checked by the bench. It rests on the fixed macro offsets and on the ``urpf_lane`` assertion that
a token and a lookup never enter together.

From the first core reset of a run on, the bench checks ``req<p>_ready`` in every cycle against its own model of the
queues, the crossbar and the slot counter, which starts the pointer and the counter at 0 in the first cycle after
each core reset, as Resets and Tokens above give them. No bench run places an APB reset inside a core-reset event's
handshake, so the second acknowledge of an event after an APB reset, which the Cetus-URPF interface, APB reset,
describes, is read from the RTL and not simulated.

The statuses below are those of release 1.0 unless another run is named. From release 1.1 the bench runs on the
patched sources, checks mode 3 by its new rule in every run and adds the runs from ``+test=read_strobes`` on.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - bench run
     - what it does
     - status
   * - ``+test=workload``
     - Peak workload: all four pipes hold valid high, addresses walk from the root to L4 in every mode, and a fill
       over unused root entries writes in every reserved cycle. Prints ``FIGURE lookups_per_cycle``,
       ``FIGURE latency_cycles`` and ``FIGURE writes_per_reserved_cycle``, and gives the activity for power.
     - passed in the bench check of run S2 (commit ``3632d5e``), with 2.000, 24 and 0.996 for the three figures,
       and on the synthesized and final netlists
   * - ``+test=rates``
     - Each pipe alone, three pairs of pipes and three pipes hold valid high. Checks the accepted rate of each and
       every tag.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=update``
     - In-place result and bitmap writes and a copy-on-write publish under traffic aimed at the changed words.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=staging``
     - Staging writes during a pending write and during a fill. Checks ``apb_pslverr``, the staging registers and
       the words beside the written ones.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=apb_reset_fill``
     - APB reset during a fill. Checks that busy stays high until the fill ends in the core, that the filled
       words form a prefix of the range, and a read afterwards.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=core_reset_command``
     - A 4 ns core reset between two ``apb_clk`` edges during a write, then a core reset during a fill, then core
       resets in mid-traffic. Checks aborted, the sticky flag, the return of busy to 0, the table and the next
       command. Then a write, a read and a fill, each the first command after a core reset, with the COMMAND access
       edge in slot 26, so that a take one cycle late would cost a whole reserved cycle.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=first_access``
     - A command as the first access after an APB reset, with the core idle (accepted) and with a fill still
       running in the core (refused).
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=ready_reset``
     - Core resets from 1.3 ns to 7.7 ns under full traffic, each covering at least two ``core_clk`` edges. Ready
       is low in every cycle of each reset, high in the first cycle after it, and a request held valid through the
       reset is accepted then.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=reset_alone``
     - APB resets alone in mid-traffic, with STATUS as the first access after each, and a core reset alone of
       more than 30 ns with commands refused during it.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists
   * - ``+test=apb_map``
     - Register map, byte strobes, unmapped offsets and every refused command.
     - passed in the bench check of run S2 (commit ``3632d5e``), and on the synthesized and final netlists. From
       release 1.2 it shares one bench run with the next two (``+test=apb_map,read_strobes,core_reset_twice``)
   * - ``+test=read_strobes``
     - Reads of TARGET, INDEX, LAST, DATA0 to DATA3, STATUS and COMMAND with ``apb_pstrb`` at 1111 and
       ``apb_pwdata`` set. Each returns the register without an error response and writes nothing.
     - passed in the bench check of run D2, on the patched copy
   * - ``+test=core_reset_twice``
     - A second core reset inside the first core-reset event's acknowledge window, with STATUS cleared between
       the two events. A COMMAND write between the two handshakes, at the fourth ``apb_clk`` edge after the first
       reset ends, is accepted and ends as aborted, the old word stays in the table, and a table write afterwards
       completes.
     - passed in run D2 as above, without the write between the handshakes. With it, passed in release 1.0's
       bench run ``+test=apb_map,core_reset_twice`` and release 1.1's (run B3), and in run S16
   * - ``+test=default_route``
     - In each lane, mode-3 lookups whose best leaf is *D* and is not, with the enable on and off and the result
       valid and not, and modes 0 to 2 on the same table. Target 7 write, fill and read-back of each lane with no
       traffic, as the first command after reset, and in mid-traffic. INDEX 1 and LAST 1 are refused.
     - passed in the ECO's sign-off (run D1, commit ``04378e3``), on the patched RTL and on the synthesized and
       final netlists
   * - ``+test=default_order``
     - A target 7 write in mid-traffic, with mode-3 lookups entering the lane just before and just after its token.
       Each verdict must come from the old or the new register as Visibility gives it, checked exactly for the
       lookups entering just before and just after the token.
     - passed in run D1 as above, in one bench run with ``default_reset`` (``+test=default_order,default_reset``),
       since sign-off allows twelve runs
   * - ``+test=default_reset``
     - A core reset alone and an APB reset alone in mid-traffic with the register set. A mode-3 lookup accepted in
       the first cycle after each reset still fails a source that matches only the default route, and a target 7
       command is the first command after each reset.
     - passed in run D1 as above

The RTL carries assertions that every bench run checks. ``urpf_window`` checks at every emission that the verdict
has arrived, and that the two lanes never write one window in the same cycle. ``urpf_update_core`` checks the
write-data window and that tokens enter only in the reserved cycle. ``urpf_lane`` checks that a token and a
lookup never enter together and, from release 1.1, that the write-data bus has held still for two cycles when the
default-route register loads.

The project's own checks cover what sign-off does not measure: a scan shift simulation through every chain, a short
four-state simulation in which no control output is unknown after reset, the floorplan and scan targets
(utilization, keep-outs, pin sides, macro orientation, chains, routing layers) in CI, the SLVT share, clock skew and
insertion, and the figures of the grid note. The project's checks chapter lists them with the runs that gave their
figures. All five passed on the final stage of run S2 (run C2 of the Cetus-URPF runs), and on the ECO's final stage
in run D1. The four-state simulation makes no lookups, so the default-route registers, which have no reset, do not
reach its outputs, and release 1.1 leaves it as it is.

The second review of this specification added two cases. A core reset of 4 ns during a table command, which no
``apb_clk`` edge samples, is the first case of ``+test=core_reset_command``. A request held valid through a core
reset must be accepted in the first cycle after it, which ``+test=ready_reset`` checks. Both runs pass in the
bench check of run S2 (commit ``3632d5e``).

RTL freeze
==========

The RTL is frozen at commit ``35918d1``, which set ``WINDOW_DEPTH`` to 48 and is the last change under ``rtl/``.
The block was signed off on it in run S2 of the Cetus-URPF runs. From here on, an RTL change needs a reason from a
report, a review or a failing test, and its commit message names that reason. Coverage runs in CI beside the bench
and the mutants, so every landing shows the line and branch coverage with the mutant score (lines 100%, branches
154 of 155 and mutants 30 of 30 and 20 of 20 in S2). The one untaken branch is a finished drain whose read has not
been captured, in ``urpf_update_core``. Release 1.1 leaves ``rtl/`` at that commit and carries its RTL change in
the ECO patch. On the patched copy the bench scores lines 100% (426 of 426), branches 158 of 159 (the same untaken
branch) and mutants 30 of 30 and 20 of 20 in run D1.

Two further draws of mutants on the patched copy were made outside sign-off. One caught every mutant. The other
(seed 3) left two survivors in release 1.0's control logic. Each now has a test of its own in the bench run
``+test=apb_map,read_strobes,core_reset_twice``, and that draw, made again, catches both. In ``urpf_update_apb``
the term ``write`` stuck at 1 in ``write && sel_stage`` turns a read of a staging register into a write with its
strobes. APB4 keeps the strobes low on reads, so only a read that breaks the protocol shows it.
``+test=read_strobes`` stages a fill and then reads TARGET, INDEX, LAST and DATA0 to DATA3 with ``apb_pstrb`` at
1111 and ``apb_pwdata`` the inverse of the register, and reads STATUS and COMMAND the same way. As the Cetus-URPF
interface, Registers, requires, each read returns the register without an error response and writes nothing, so
core_reset stays set, no command starts and the fill then writes the staged word to the staged range.

In ``urpf_update_core`` the term ``!event_done`` stuck at 1 in ``ack_seen_low_next`` lets the event level rise
again as soon as a second core reset arrives, without waiting for the APB acknowledge of the first event to fall.
It shows only for a second core reset that falls between the first event's fall and the fall of that
acknowledge, with STATUS cleared between the two events. The ports can place such a reset, because the window is
wide. The event falls at a ``core_clk`` edge, the APB side lowers its acknowledge at the third ``apb_clk`` edge
after that, and the core sees it low two ``core_clk`` edges later, so the window lasts 21 to 32 ns (27 to 39
``core_clk`` cycles, 36 in the bench). ``+test=core_reset_twice`` holds a core reset until STATUS shows
core_reset, clears the flag while the reset is still held, and then releases the reset for two ``core_clk`` edges
just after an ``apb_clk`` edge before asserting it again. The first event falls at the fourth ``core_clk`` edge
after the release and the second reset acts from the sixth, both within 5 ns of that ``apb_clk`` edge. By
Core-reset event above, the second event rises only after the acknowledge has fallen and the APB side then sees
it, and a table write afterwards completes. With the mutant the level rises again at the sixth edge, before any
``apb_clk`` edge has sampled it low. The APB side then sees no second event and core_reset stays clear.

Between the two handshakes busy reads 0 while the core is already in reset again, from the third to the fifth
``apb_clk`` edge after the first reset ends. Reading the RTL, a COMMAND write accepted then is held by the APB side
with its request up, the core takes nothing while the second event is pending, and the second event, once seen,
drops the request and sets aborted, as for any command accepted before the APB side sees an event. The Cetus-URPF
interface, Core reset, gives that outcome. The same test therefore writes a table word first, stages a write of
its inverse, and writes COMMAND without polling, so that its access edge is the fourth ``apb_clk`` edge after the
first release (the bench fails itself if it is not). It expects no error response, STATUS 0xD (busy, aborted,
core_reset) once the second event has arrived and 0xC after its handshake, the old word still in the table, and
then a write that completes. A test that polls STATUS for busy 0 first reaches the sixth edge at the earliest and
is refused, which would list a false miss (design review, finding H4). Release 1.0's bench gains the test in its
``+test=apb_map,core_reset_twice`` run, so neither bench gains a run (release 1.1's already has sign-off's
maximum of twelve). On a copy of the
RTL in which a command started one edge after the acknowledge falls is exempt from the abort, only that run fails
(``STATUS 00000009 ... expected d``). Only the access edge A4 is tested, not A5 (also accepted) nor A3 and A6
(refused), and other clock phases were not simulated.

Release 1.1 build
=================

Release 1.1 is built as a functional ECO on the routed database of release 1.0 (commit ``42fdc3c``). The change
is kept as patches in ``eco/``, for the RTL, testbench, model and constraints, and make applies them to a copy of
the sources in ``build/cetus_urpf_eco1/src``. Release 1.0's RTL, constraints and flow stay as they are, so make
still rebuilds release 1.0's database byte for byte, and the ECO starts from its final stage.

No tool computes a functional patch, so we plan one. The patched copy is synthesized like release 1.0. Every input
of a register, clock gate or macro and every output port is an endpoint, and the registers, macros and ports
keep their names from one netlist to the other. An endpoint is changed if its cone computes another function in
the new netlist than in release 1.0's. Random simulation of both netlists tells most cones apart, and the rest
are proved equal on a miter by fraiging. An endpoint whose proof does not close counts as changed, which only
costs cells. For release 1.1 this gives 187 changed endpoints: the 46 new registers, the verdict and read-back
registers of both lanes and a few registers and ports of the APB side.

Each changed endpoint is then built in the layout as cheaply as the proofs allow. Where its new function is its
old one gated by one signal, or its old one with some cases taken from another signal, it keeps its old cone
and gets one gate in front of it. This serves 133 endpoints, among them the 128 read-back bits. The others get
their new cone, built from layout nets that are proved to compute a node of it wherever one exists and from new
cells otherwise. A layout net that more than two new cells read drives them through one new buffer, so its own
paths see a single new load. The plan comes to 549 cells and the 46 registers.

The ECO stage carries the plan out on the routed database with every start cell locked. The restored best
registers are placed among the L4 stage's own best registers, since one clock gate drives them all on one leaf
net, and every other new cell at the mean of the cells it connects to, then legalized. The review's fix for
finding C3 had put them beside the result memory's address pins, but on that one leaf the clock slew then broke
its limit (the Cetus-URPF floorplan, Release 1.1 ECO). The paths from the L4 add to the result memory's address
are reported before and after the change instead, and keep their setup slack (run D1). Each new register takes
the clock leaf net and scan enable of the nearest register of its module on the same clock branch, so no clock
gate or tree buffer is added. It is stitched into a core chain right after a nearby register of its lane, spread
over the chains to keep their lengths within 5% of each other. Logic that drives nothing after the
change is removed (27 cells). The changed nets are then routed. Repair follows in rounds on the extracted layout,
both modes at both corners, with start cells dont_touch and locked, until setup, hold, slew and capacitance meet
5 ps, 3 ps and 12% of the limit, a little above the post-route repair stage's margins, so that that stage finds
nothing left and keeps the database as it is. The final stage, the extraction and the hand-off views then run as
in release 1.0.

The ECO is signed off with its own configuration, ``signoff/cetus_urpf_eco1.toml``. It includes the
specification's limits and the bump array unchanged. Its frozen table, generated by the ECO stage, keeps the
ports, pin shapes and order, outline, placement and clock tree of release 1.0's final DEF, and lists the removed
cells and the registers added to the tree, each with the register beside which it hangs. Its own targets were set
from the plan's size before the first run. The plan has 595 cells with its registers. Repair adds about one hold
buffer for each new register and a buffer tree on each widely read new net, which we allow for with half as much
again, so cells added stay within 900. Each added cell changes its output net and the nets its inputs join, about
three nets a cell, so nets rerouted stay within 2,700.

Release 1.2 build
=================

Release 1.2 is a timing ECO on release 1.1's final database and changes no function. The RTL, testbench, model
and constraints are release 1.1's patched copy in ``build/cetus_urpf_eco1/src``, and sign-off compares the result
with release 1.1's synthesized netlist. Two figures of release 1.1 had little margin, and both came from the
restored best registers (bits 10 to 3 of the L4 stage's best). Their eleven-sink leaf on ``u_out_gate`` read
58.7 ps of clock slew at TT against 60 ps, and the cones that feed them read the L4 add's nets on the way to the
result memory's address pins, which cost those paths 17 to 27 ps (run D1).

Each lane gets a second gate, ``u_l4.u_best_gate.u_icg`` (ICGx2), with the clock input, enable (``add_valid``)
and test enable (``scan_en``) of ``u_out_gate``, so it enables in exactly the same cycles in both modes. The eight
restored registers move onto it and ``u_out_gate`` keeps bits 2 to 0, as in release 1.0. The registers are placed
together with their gate, so the new leaf is short.

The design review's finding E1 asked for one small buffer beside the driver of every tap, the nets that lead to
an address pin and that a cone cell or a data pin reads. The stage found 24 taps in each lane, 25 of them on
inner nets of the add, many on its carry chain. Built as planned, the buffers cost the add's weak carry outputs up
to 7 ps a stage, and the address paths ended below release 1.1's (run D2, build 1). The stage therefore takes the
cones' taps off the add altogether. An inner net that a cone reads is read from a clone of its driver, whose
inputs are clones in turn, back to the add's launch registers. A launch register output that the clones or cones
read goes through one HB1xp67 beside the register, the kit's smallest buffer load (0.31 fF). The five launch
registers that start release 1.1's address paths with under 40 ps get a copy instead, with the same data, clock,
scan input and scan enable, so that their own output nets keep their loads. The five buffers that release 1.1's
repair had put on the address paths are taken out, and the nets they give back are rerouted at double spacing.
The netlist therefore changes by the gates, buffers, 47 clones of add cells and five register copies, not by
gates and buffers alone as the plan had it. Every added cell is a copy or a buffer. Sign-off's frozen logic check
holds the change to that, with the register copies in its except list, since a new register is outside what that
check allows.

The stage works as release 1.1's does. Every start cell is locked whenever it legalizes, changed nets are routed
again, and repair rounds on the extracted layout, with start cells dont_touch and locked, stop at the same margins
(5 ps, 3 ps and 12%). Its first round met them. The unchanged post-route repair stage then keeps the database as
it is, and the final stage, extraction, GDS and hand-off views follow. The frozen table against release 1.1's
final DEF keeps the logic, ports, pins, pin order, outline, placement and clock tree. Its except list is generated
from the stage's own list: the removed buffers, the moved registers and cone cells, and the gates and register
copies added to the clock tree. The L4 add and its launch registers stay frozen.

The plan before run D2 adds 113 cells (2 gates, 59 buffers, 47 clones and 5 register copies), moves 53 (the 16
registers and the 37 cone cells that feed only them) and routes 299 nets. Repair may add about one hold buffer for
each path of the cones, which we allow for with half as much again, so cells added stay within 170. Only the
planned cells may move, with a few release 1.1 cells that repair might release, so cells moved stay within 60. The
router reroutes neighbours to clear its violations, which we allow for with as many again, so nets rerouted stay
within 600.

The aims of the change are held by the project's L4 aims check on the final stage, since sign-off's limits are
block-wide (design review, finding E2). Each lane's L4-to-result-address paths must come back within 5 ps of
release 1.0's slack at SS (lane 0 at least +54.2 ps, lane 1 at least +43.6 ps), each L4 output leaf (old gate and
new) must read at most 40 ps of slew at TT, and hold at FF must stay at release 1.1's +9.2 ps or better. The check
compares figures as sign-off prints them, to 0.1 ps. It also reads every clock leaf. In release 1.1, 18 leaves
read 40 ps or more, the default-route registers' leaf among them at 57.3 ps, so ``clock_slew_ps`` stays at the
specification's 60 ps.

Release 1.3 build: the 1.4 GHz grade
====================================

Release 1.3 is a faster grade of release 1.2 for parts whose core clock runs at 1.4 GHz (714 ps). It has release
1.2's function, ports, pins, pin order, outline and bump array, so the chip takes its views in place of release
1.2's. Every other target of this specification holds: SS with 5% OCV, FF for hold, 25 and 8 ps of uncertainty,
420 and 380 ps outside the block on the pipe ports, APB and scan shift at 100 MHz, M1 to M7 for signals, SLVT on at
most 28% of the instances, 3% of drop at 1.25 times peak power, a latency of 24 cycles and two lookups in every
cycle that is not reserved. The throughput becomes 2 x 31/32 x 1.4 = 2.71 G lookups/s. Release 1.2 stays as it
is, and ``make`` still rebuilds releases 1.0, 1.1 and 1.2 byte for byte before the grade.

Sources and constraints
-----------------------

The grade's RTL, testbench and model are release 1.1's patched copy in ``build/cetus_urpf_eco1/src``, the function
of release 1.2. Its functional constraints are the copy's, written again by ``scripts/grade_sources.py`` into the
grade's build folder with the core clock at 714 ps and the six bounds of one core period at 714 ps: the two raw
resets into their synchronizers and the four crossings of the command handshake (Crossings). The script refuses
constraints in which the clock or the number of such bounds differs, or in which the old period stands in any other
line; it refused a copy with one more ``set_max_delay 800`` of another form (``the old core period stands in a line
that the script does not know``) and one whose APB reset bound was 900 ps (``a bound of 900 ps is not one core
period``). Nothing else moves: the 420 and 380 ps outside the block are the chip's, and the write-data bus keeps its
two-cycle paths, whose proof counts cycles, not picoseconds. The scan shift constraints are not read by the script
and stay release 1.2's, with every clock at 10 ns (design review, G5). The same script writes the grade's design
description with the core clock at 0.714 ns, so sign-off runs the bench at the grade's period.

Build
-----

The grade is a fresh run of the flow from synthesis, with the stage scripts of release 1.0 and four settings of its
own, which release 1.0's build never sees (``grade/grade.mk``):

- Synthesis reads the patched copy's own functional constraints (800 ps), release 1.1's synthesis inputs, so the
  grade starts from release 1.1's synthesized netlist, byte for byte, and its cell area (run K2, build b). The
  timing growth comes after the floorplan, from the Vt step, which keeps every footprint, and from repair. Run K1
  had synthesized at 714 ps: the area was 3,503.0 um2 in place of 3,532.6 um2, but synthesis mapped 50 registers
  to SLVT and did there the work that the plan keeps for after the floorplan.
- The outline is release 1.2's, given as ``CORE_OUTLINE``: a core of 148.824 by 299.700 um inside the 1.08 um
  margin, so the die is 150.984 by 301.860 um (45,576 um2, within the 45,600 um2 goal) whatever the grade's cell
  area, and the macro and pin places that the floorplan derives from the core are release 1.2's (design review,
  G3). No path or congestion report of the grade called for another macro or pin place. The floorplan check's
  window of 52 to 56% of this core leaves 3,057 to 4,841 um2 for the standard cells at placement, beside 20,136.6
  um2 of macros. The grade's synthesized netlist takes 3,532.6 um2 after scan (53.07% at the floorplan) and its
  placed cells 3,719 um2 (53.5%).
- The grid has five M8 pairs a bump pitch (M8 every 10 um, release 1.0 every 12.5 um) and a third M9 pair midway
  between the four-strap groups, so that M9 also reaches the west and east edges (Power and drop below, and the
  Cetus-URPF power grid note). M5 to M7 are release 1.0's.
- The Vt step (``flow/vt_swap.tcl``, in the placement stage before timing repair) first puts every register and
  clock gate that synthesis mapped to SLVT back on its LVT twin (five in release 1.1's netlist), then turns to SLVT
  every cell on the paths of the three groups below (node read cycles, node address cycles, pipe inputs) whose
  slack at placement, with clocks ideal, is below +60 ps, in rounds until a round finds nothing. The clock tree and
  routing took 24 to 72 ps from these groups in release 1.0 (run K2), so a bound of 0 ps at placement finds
  nothing that the final stage will miss; +60 ps covers the read cycle's and the pipe inputs' loss with margin.

Timing budget at 714 ps
-----------------------

One cycle leaves 714 - 25 = 689 ps. With the node step's allowances above, the read cycle's 240 ps of macro clock
to output, 450 ps of mask and half counts and 25 ps of setup come to 715 ps, 26 ps over, and the address cycle's
495 ps leave 194 ps. The allowances are not results: measured at 800 ps, the groups had +40 to +59 ps, and timing
release 1.2's own layout at 714 ps gives the plan's estimates back (run K1's record): node read cycles -45.8 ps,
node address cycles -42.3 ps, pipe inputs into the accepted bits -37.2 ps.

.. list-table:: Groups of the timing budget at SS (ps)
   :header-rows: 1

   * - group
     - release 1.2 at 800 ps
     - release 1.2's layout at 714 ps
     - grade, placed (clocks ideal)
     - grade, after the clock tree
     - grade, final
   * - node read cycle (node memories into the count registers)
     - +40.2
     - -45.8
     - +52.7
     - +13.4
     - +24.6
   * - node address cycle (count registers into the next memory's address)
     - +43.7
     - -42.3
     - +81.6
     - +35.9
     - +64.3
   * - pipe inputs into the windows' accepted bits
     - +48.8
     - -37.2
     - +44.4
     - +14.4
     - +31.4
   * - rest
     - +79.9
     - -6.1
     - +71.5
     - +27.2
     - +49.9

The grade's columns are run K4, the build that was signed off, timed by ``make grade-groups``. The grade gains its
time from a new placement and repair at 714 ps and from SLVT, not from the RTL. Placed timing was within 5% of
the period in every group (above it), so neither fallback of the plan was taken: the lane's spare stage for the L4
step as a third cycle (design review, G1) and the accept decode behind the pin registers (G2). The grade's RTL is
therefore release 1.1's patched copy, and latency (24) and throughput (2.000) at the ports are release 1.2's, as the
bench at 714 ps measures them.

Vt rule
-------

Registers, clock gates and clock-tree buffers are LVT. SLVT goes where a path needs it: the Vt step on the three
groups' cones, and the flow's timing repair, which swaps a cell's Vt only on a path below its margin. In run K4,
2,580 of 27,082 cells are SLVT (9.5%, the project's area check), 1,728 of them in the cones of the three groups,
none on a clock net, and no register or clock gate. Of the SLVT cells, 441 come from release 1.1's synthesized netlist
(less the five registers that the Vt step puts back on LVT), 15 from the Vt step, and the rest from repair at
placement, after the clock tree and after routing. The plan allowed 20%, which leaves repair room under the 28%
limit.

Power and drop
--------------

Dynamic power scales with the clock. The macros' read power of the specification (2.4, 2.0, 1.1 and 0.8 mW at 1.25
GHz) becomes 2.69, 2.24, 1.23 and 0.90 mW in the grade's limits. Sign-off measures 103.89 mW over the workload's
window at 714 ps (release 1.2: 93.53 mW), 83.33 mW of it in the macros and 1.87 mW leakage at TT. With release 1.2's grid the grade's drop reads
2.44% on VSS (run G3), over the 2.4% limit, as the plan expected (2.46%). The bumps are the package's and do not
move, and the M5 to M7 straps over the south band stay as they are, since the crossbars need those tracks. The
grade's grid therefore adds straps on M8 and M9 only, with their via arrays, and drops 1.64% on VDD and 1.96% on VSS
(run K4). The Cetus-URPF power grid note gives the grade's straps, track shares and drop maps.

Clocks
------

The grade keeps release 1.0's clock tree structure: the same builder settings, the macro clock pins hung on the
register tree at the registers' mean arrival, and the same leaves. In run K4 every leaf reads at most 37.7 ps of
clock slew at TT (limit 60 ps; release 1.2: 57.7 ps), the pipe-port registers lie within 14.9 ps of their mean
arrival in sign-off's reading (limit 30 ps), and the project's clock check reads 38.7 ps of skew over the core
clock's 5,560 flops at SS. Hold at FF is repaired as in release 1.0 and reads +8.3 ps (release 1.2: +9.2 ps).

Sign-off, make and CI
---------------------

The grade's configuration, ``signoff/cetus_urpf_1400.toml``, includes the grade's locked limits and the bump array.
Its frozen table starts at release 1.2's final DEF as make rebuilds it and keeps the ports, pins, pin order and
outline, and nothing else, so sign-off proves the drop-in. The crossing, inserted and allow entries are release
1.2's, since the function, scan and crossings are the same. Power is taken from the workload's measured window.
``make signoff`` signs off releases 1.0, 1.1 and 1.2 and then the grade (``make signoff-grade``), each with the
project's checks on its final stage and its hand-off views. CI runs the grade's lock, design and bench at 714 ps,
its synthesis and flow through placement, the floorplan and scan check, early sign-off on its placed database and
the equivalence of its placed netlist with its RTL (design review, G4). The grade's RTL is release 1.1's patched
copy, whose coverage and mutant runs CI already makes.

Release 1.4 build: the square derivative
========================================

Release 1.4 is a derivative of release 1.2 for a second chip, which places the block at the east end of its
ingress channel in a square slot. The channel arrives from the west, so the pipe ports and ``core_clk`` stand on
the west edge, and APB, the resets and scan on the east edge. Release 1.2's function, ports, clocks, modes and
constraints hold as written, and so does every other target of this specification: 800 ps at SS with 5% OCV, FF for
hold, 25 and 8 ps of uncertainty, 420 and 380 ps outside the block on the pipe ports and 4 ns on APB, scan shift at
100 MHz, full scan and clock gating, M1 to M7 for signals with M8 and M9 for power, SLVT on at most 28% of the
instances, 3% of drop at 1.25 times peak power (2.4% at peak), a latency of 24 cycles and two lookups in every cycle
that is not reserved. The outline, pins and bumps differ by design, so release 1.4 is not a drop-in for release
1.2. Figures in this section are from run W2 of the Cetus-URPF runs, the build that was signed off, unless run W1,
the first build, is named.

Sources and build
-----------------

The derivative is a fresh run of the flow from synthesis on release 1.1's patched copy in
``build/cetus_urpf_eco1/src``, with the copy's own functional and scan shift constraints at 800 ps, as the grade is
built (``make square-final``, in ``build/cetus_urpf_square``). Synthesis therefore gives release 1.1's netlist,
19,796 cells and 3,532.6 um2 after scan, and the testbench and model are release 1.1's. The derivative's
differences are settings and scripts of its own under ``square/``: the outline, the floorplan with its macro
arrangement and pin edges, the power grid and bumps, placement with its scan stitching and group report, and the
targets of the project's checks. The clock tree, routing, post-route repair and final stages are release 1.0's.
None of this reaches release 1.0's stages or content stamps, so make redoes nothing of releases 1.0 to 1.3 for the
derivative. Its sign-off configuration, ``signoff/cetus_urpf_square.toml``, includes the derivative's locked
limits, which are release 1.2's with a die area goal of 45,600 um2, and its own bump array.

Outline
-------

At 53% utilization, release 1.1's cells (3,532.6 um2 after scan) and the macros (20,136.6 um2) ask for a square
core of 211.33 um, which the row grid rounds up to 783 rows. That core (211.410 um) would make a die of 45,612 um2,
over the goal. The core is therefore given as a setting, ``CORE_OUTLINE=211.140x211.140``, as the grade gives its
outline: 782 rows, on both the row (0.27 um) and the site (0.054 um) grid. The floorplan script prints the size
that the cells ask for beside it, and refuses a core that is not square or lies off either grid.

.. list-table:: Outline of release 1.4 (run W2)
   :header-rows: 1

   * - item
     - value
   * - core
     - 211.140 x 211.140 um (782 rows), 44,580 um2
   * - die, with the 1.08 um margin
     - 213.300 x 213.300 um, 45,497 um2 (goal at most 45,600 um2)
   * - starting utilization
     - 23,669.2 / 44,580 = 53.09%

Pins
----

The second chip's channel delivers the pipes in release 1.2's order, so each edge keeps release 1.2's sequence,
turned a quarter clockwise. Read from north to south, the west edge holds pipe 0, pipe 1, ``core_clk``, pipe 2 and
pipe 3, each pipe with its request ports first and every bus LSB first, as release 1.2's south edge reads from west
to east. The east edge reads from north to south as release 1.2's north edge reads from west to east: the scan pins
of chains 0 to 6, ``core_rst_n``, ``scan_en``, ``apb_clk``, ``apb_rst_n``, the APB group, chain 15 and chains 7 to
14. The pins sit on horizontal M4 tracks, spread evenly over the core's height less 2 um at each end, and
``core_clk`` lands in the middle of the west edge (y = 106.668 um).

.. list-table:: Pin edges of release 1.4 (final DEF of run W2)
   :header-rows: 1

   * - edge
     - pins
     - mean pitch (um)
     - release 1.2
   * - west
     - 245, the four pipes and ``core_clk``
     - 0.846
     - south edge, 0.591 um on M5
   * - east
     - 121, APB, resets, ``scan_en`` and scan
     - 1.712
     - north edge, 1.197 um on M5
   * - north, south
     - none
     -
     - east and west edges, none

The Cetus-URPF integration notes give the pin map beside release 1.2's.

Floorplan
---------

The 14 macros cover 20,137 um2, 45% of the core. They stay upright, with their pins on one vertical M4 edge and
the address group at one end, since a turned macro's pins could not be reached in release 1.0. A root is 166.6 um
tall, 79% of the core's height, so neither root fits in a half of the square, and the two roots stand side by side.
A node memory is 84 um tall, so one fits in each half with about 39 um of rows left between the halves. Lanes side
by side, each in full-height columns, do not fit: their eight columns take 141 um, which leaves 62 um for the
keep-outs, the port band and four channels. Each lane therefore takes a half, lane 0 the north and lane 1 the south:

- A port band along the west edge holds the ingress registers, queues, crossbars and windows, next to their pins.
- The two roots stand side by side just east of the band, so that the request crossbar's hop to both root addresses
  is short. Lane 0's root hangs from the north edge with its pins facing the band, and lane 1's stands on the south
  edge with its pins facing east.
- Each lane then runs east in its own half: L1, L2, L3, L4 and the result, with the bitmap beyond the result, as
  single macros in columns. Lane 1's root and both L1 face channel 1, L2 and L3 face channel 2, and L4 and the result
  column face channel 3. Every address end faces the middle band between the halves. L1 and L2, like L3 and L4,
  stand back to back a keep-out apart, so each of those steps runs around the macro ends through the middle band.
- The middle band carries the node steps' logic, the clock trunk from ``core_clk``, the write-data bus to all 14
  macros and each lane's verdict, about 12 bits, back west to the response crossbar, with two cycles from the bitmap
  read to the window write.

.. list-table:: Across the core, west to east (um)
   :header-rows: 1

   * - part
     - width
   * - port band
     - 24.9
   * - keep-out, lane 0's root, keep-out, lane 1's root
     - 2 + 20.33 + 2 + 20.33
   * - channel 1 (lane 1's root, L1)
     - 18
   * - L1, keep-out, L2
     - 16.72 + 2 + 16.72
   * - channel 2 (L2, L3)
     - 18
   * - L3, keep-out, L4
     - 16.72 + 2 + 16.72
   * - channel 3 (L4, result and bitmap), what the outline leaves
     - 17.98
   * - result over bitmap
     - 16.72
   * - total
     - 211.14

The port band has 5,257 um2 of rows for about 2,840 flops at the window depth of 48 (1,035 um2 of scan flops,
about 1,700 um2 at the placement density), the muxes and crossbars, and the port and hold buffers. The windows'
flops are the part that can leave it. Each channel carries 538 node pins over 84 um, about 6.4 pins per um against
5.6 in release 1.2's 24 um lane channel, so the band and channel widths were set from the first placement's
congestion and group timing instead of being swept. In run W1 the global route used 22.6% of the M2 to M7 tracks
over the core with no overflow, and its fullest gcells read 81%, at the L1 pin column. The port band's cells filled
9.6% of it and the channels' 9 to 31%, and every group kept at least +71 ps at the final stage. Wider channels
would take rows from the port band and the middle band, and narrower ones would crowd the L1 pin column, so the
widths of the table were kept. The floorplan script derives every position from the outline and the macros' own
sizes, and stops if the third channel is more than 0.1 um off the others.

In run W1 each bitmap stood in its lane's east corner, the points of the die farthest from a bump of one rail, and
the drop there went over the limit (Grid and power below). From run W2 each bitmap stands a halo beyond its result,
and the east corners hold rows only. The Cetus-URPF floorplan, Release 1.4, gives the macro places.

Timing by group
---------------

The plan took release 1.2's timing at 800 ps as its base: about +40 ps in the node read cycles and the pipe
inputs, and +50.3 and +43.7 ps in lane 0's and lane 1's L4-to-result address cycles. The two back-to-back steps of
each lane add about 50 to 60 um of wire around a macro end, some 25 to 35 ps at SS, which would leave those address
cycles at about +9 to +19 ps. The derivative's group report adds the verdict hop, from each lane's verdict
registers through the response crossbar into the windows, which crosses the roots from the middle band to the port
band.

.. list-table:: Groups of the timing budget at SS (ps), run W2
   :header-rows: 1

   * - group
     - plan's estimate
     - placed (clocks ideal)
     - final
   * - node read cycles (node memories into the count registers)
     - about +40
     - +75.0
     - +80.6
   * - node address cycles (count registers into the next memory's address)
     - about +9 to +19
     - +85.0
     - +99.7
   * - pipe inputs into the windows' accepted bits
     - about +40
     - +82.8
     - +62.7
   * - verdict hop (verdict registers into the windows)
     - one cycle, no figure
     - +190.4
     - +185.7
   * - rest
     -
     - +115.2
     - +115.1

Every group is well above its estimate. The middle band holds each node step's logic next to both address ends, so
the back-to-back steps cost less than the plan feared, and the worst address path is lane 0's L4 step into its
result memory's address. The block's worst setup path at sign-off (+45.9 ps) runs from ``req0_valid`` into an
ingress queue entry, a path that none of the groups holds, since the rest leaves out paths from the request ports.
Run W1's groups read +71.6 to +219.5 ps at its final stage.

Registers, clock gates and clock-tree buffers are LVT. The grade's Vt step runs in the placement stage on the cones
of the node read, node address and pipe input groups, bounded at +60 ps (``SLVT_GROUPS``, ``VT_SLACK=60``), and the
flow's timing repair does the rest. The area check on run W2's final stage counts 1,350 of 26,587 cells as SLVT
(5.1%), 968 of them in the three groups' cones, none on a clock net, and no register or clock gate.

The plan kept the grade's two RTL fallbacks, each to be taken as the derivative's own RTL patch with the report
that calls for it: the accept decode behind the pin registers, if the windows left the port band and the pipe input
group fell below about 5% of the period (40 ps), and the lane's spare stage for the L4 step. Neither was taken. In
run W1 the windows' cells did leave the band for channel 1 and the middle band, but the pipe input group read
+80.4 ps at placement (W2: +82.8 ps), twice the trigger, and the node groups read +75 ps and more. The derivative's
RTL is release 1.1's patched copy, against which sign-off's equivalence proves its netlist.

Grid and power
--------------

The package's bumps stand on a 50 um pitch with VDD and VSS alternating, which puts 4 x 4 bumps on the square,
at 31.68 to 181.68 um each way. That is 8 bumps a rail against release 1.2's 9, so each carries an eighth more
current at the same power. The derivative's grid therefore starts from the grade's M8 and M9 (five M8 pairs a bump
pitch and a third M9 pair), which read 1.96% at 103.9 mW in the grade. On the first routed build (run W1) it dropped
2.45% on VDD and 2.56% on VSS at the bitmaps in the east corners, against the limit of 2.4% at peak power. The
derivative's grid has M8 pairs 1.2 um apart at a 6.4 um pitch, 1.56 times the grade's M8 copper, and with the
bitmaps off the corners it drops 1.72% on VDD and 1.75% on VSS at 93.79 mW. M1 to M7 are built as in release 1.2.
The Cetus-URPF power grid note gives the bumps, straps, track shares over the west band and the drop maps.

Clocks and scan
---------------

The clocks keep release 1.2's tree structure, with ``core_clk`` rooted at the middle of the west edge. The worst
clock slew at a leaf is 30.0 ps at TT (limit 60 ps), and the project's clock check finds the pipe-port registers
within 7.0 ps of their mean arrival at SS (limit 30 ps). Both modes hold ``scan_en`` constant, so on the square's
longer rows the flow's design repair never saw the slew on its tree, and run W1 read 364 ps at 20 scan enable pins
against sign-off's 320 ps. The placement stage now lifts that case analysis for each design repair and puts it back
before timing repair, and the worst scan enable pin reads 234 ps.

The ``core_clk`` flops are cut into 15 horizontal slices of equal count, ordered from north to south like the scan
pins on the east edge, and form chains 0 to 14 (370 or 371 flops each). Each chain runs west along the north half of
its slice and back east along the south half, so it starts and ends at the east end, nearest its pins. Chain 15
holds the 299 ``apb_clk`` flops. The scan shift check passed through all 16 chains.

Sign-off, make and CI
---------------------

``make signoff`` signs off releases 1.0 to 1.3 and then the derivative (``make signoff-square``), with the project's
checks on its final stage and its hand-off views. The configuration has no frozen table, since nothing of release
1.2's layout is kept, and its crossing, inserted and allow entries are release 1.2's. Power is taken from the
workload's measured window. The project's checks take the square's own targets. The floorplan and pins check holds
the 1:1 outline, the lanes by half, the roots, the column order, the band, keep-outs and channels of the table,
upright macros with their address ends toward the middle band, the west and east pin order on M4 and the chains in
horizontal slices. The grid check takes the west band as its band, and the area check a height over width of 1. The
floorplan and grid checks were seen to fail on a copy with lane 0's L3 moved across the middle band (the Cetus-URPF
project checks, Release 1.4). Release 1.0's
targets stay as they were.

Run W2 signed off the derivative with ``SIGNOFF PASS``: 28 checks passed, and the frozen, antenna, rebuilt, levels,
faults and record checks did not apply. The project's checks passed on its final stage.

.. list-table:: Sign-off of release 1.4 (run W2)
   :header-rows: 1

   * - figure
     - value
   * - setup at SS, hold at FF
     - +45.9 ps, +6.7 ps
   * - clock slew at TT, port register spread at SS
     - 30.0 ps, 15.9 ps
   * - power over the workload's window, TT
     - 93.79 mW, of which 74.59 mW in the macros
   * - worst drop VDD, VSS
     - 1.72%, 1.75%
   * - die
     - 45,496.89 um2
   * - router and DRC violations
     - 0 and 0
   * - throughput and latency
     - 2.000 lookups per cycle, 24 cycles

CI adds the derivative's lock check, its flow through global placement with the same failure rules, the floorplan
and scan check with the square's targets, early sign-off on its placed design and the equivalence of its placed
netlist. On a fresh clone CI passed its 20 steps in 15.9 minutes against the aim of 20, the derivative's five in
103 s, with another run sharing the machine (the Cetus-URPF runs, S14's record).

Release 1.5 build: full scan in metal
=====================================

Release 1.5 is release 1.2 with two open items of its hand-off closed, and it replaces release 1.2 as the 1.25 GHz
product. Release 1.2's timing ECO added five copies of launch registers (``eco2_launch_1`` to ``eco2_launch_5``),
each beside its register with the same data, clock, scan input and scan enable, so they load their register's
value in every mode, but no chain observed them. Release 1.2 was therefore not full scan. Release 1.5 stitches them
in as a metal-only ECO on release 1.2's final layout. No cell is added, removed, moved or resized, filler included,
and only wiring changes. RTL, testbench, model and constraints are release 1.1's patched copy, as for release 1.2,
and release 1.3 stays a drop-in for it, since no port, pin, outline or bump changes.

Stitch
------

Each copy goes into its register's chain just ahead of the register. The copy's scan input already sits on the net
that fed the register's, so only the register's scan input moves, onto the copy's ``QN``. That is five moved pins
and ten touched nets: the five old scan-in nets lose a pin and the five copy outputs gain one. Copy and register
share one clock net, so the new shift hop has no skew.

.. list-table:: Stitches (``build/cetus_urpf_eco3/stitch/changes.txt``)
   :header-rows: 1

   * - register
     - copy
     - chain
     - scan input before
     - scan input after
   * - ``u_lane0.u_l4.leaf_base_q[1]``
     - ``eco2_launch_1``
     - 2
     - ``_03389_``
     - ``eco2_net_35``
   * - ``u_lane0.u_l4.leaf_high_q[1]``
     - ``eco2_launch_2``
     - 2
     - ``net2879``
     - ``eco2_net_36``
   * - ``u_lane1.u_l4.leaf_low_q[1]``
     - ``eco2_launch_3``
     - 12
     - ``_03239_``
     - ``eco2_net_101``
   * - ``u_lane1.u_l4.leaf_base_q[1]``
     - ``eco2_launch_4``
     - 13
     - ``_03228_``
     - ``eco2_net_102``
   * - ``u_lane1.u_l4.leaf_high_q[1]``
     - ``eco2_launch_5``
     - 12
     - ``_03246_``
     - ``eco2_net_103``

The stitch stage (``flow/eco_stitch.tcl``, ``make eco3-stitch``) finds the copies by query. A copy is a scan flop
in no chain whose data, clock and scan input nets are those of exactly one chain register, and the stage stops
unless it finds five. It moves the five pins, writes the new chain list and a patched DEF of release 1.2's final
layout with the ten nets' wires removed.

The router moves neighbours and clock trunks when it reroutes on a routed database, whatever their wire type, so
the ten nets are routed in a scratch session of their own (design review, finding H1). ``flow/eco_stitch_route.tcl``
reads the patched DEF, makes every other net special with its wires and vias as special shapes, which the router
routes around and never moves, and routes the ten nets alone. ``scripts/eco_splice.py`` then puts their wiring into
the patched DEF. It stops unless every other net and every other section is release 1.2's, text for text, and each
routed net keeps its patched pins. The result is the final DEF, from which the database, netlist, parasitics and GDS
are made as for the other releases.

Lane 0's four nets run beside its worst L4 address path (``leaf_high_q[1]`` to the result memory, +50.34 ps in
release 1.2), where 0.1 fF is about 1 ps. They are routed with release 1.2's double spacing (``eco2_spaced``). The
first build routed only the stitch into ``leaf_high_q[1]`` that way, and there the copy output into
``leaf_base_q[1]`` coupled 0.066 fF onto ``leaf_high_q[1]``'s output net, which took the path to +49.9 ps. With all
four spaced, the router took one of them up to M7, so the ten nets are held to M2 to M5, where their first routes
lay, and M6 and above keep release 1.2's masks. The build so made reads +50.4 ps on that path.

Timing of the copies and the new hops
-------------------------------------

The copy's ``QN`` feeds the clones and cones into ``out_best[10:3]``, and its new load is the register's scan input
and a few um of wire. Those paths lose 4 to 11 ps at SS, from 162 to 177 ps of slack in release 1.2 (design review,
finding H3). Each new shift hop runs from the copy to its register on one clock net, and holds at FF with 20 to
25 ps in scan shift with no new cell, so no stitch had to move elsewhere in its chain. The figures are in run S16's
record (``make eco3-paths``).

Sign-off
--------

The configuration ``signoff/cetus_urpf_eco3.toml`` includes the same locked limits and release 1.2's bump array, and
its design and synthesized netlist are release 1.1's patched copy. Its frozen table against release 1.2's final DEF
keeps base layers, placement, clock tree, ports, pins, pin order, outline and logic. The frozen logic check allows
no rewired input, so the five registers stand under except with the reason. Every metal and via layer that the ten
routes do not use is kept too (V0, V5 to V9, M6 to M9 and Pad), and ``make eco3-frozen`` generates the table from
the stage's list of moved pins and the layers of the spliced routes. Its own goals allow no cell added, removed,
moved or resized, and at most ten nets rerouted.

Run S16 signed release 1.5 off with ``SIGNOFF PASS`` (29 checks), every figure equal to release 1.2's but the
paths named below, ``signoff run --release`` passed in run S17, and ``make signoff`` from a fresh clone signed off
the six releases in run S18, release 1.5 after release 1.2. CI adds release 1.5's lock check and the merge's refusal
test, 1 s and 2 s, and passed its 22 steps in 14.7 minutes on a fresh clone.

Release 1.2's L4 aims carry over, and so does lane 0's miss of its +54.2 ps aim (pending). The project's L4 floor
check (``l4_floor``) also holds lane 0 at release 1.2's +50.3 ps or better, as sign-off prints it. The floor was set
after the first build measured the stitch's coupling, and stays at release 1.2's figure, since the spaced routes
keep it.

Equivalence
-----------

The project's merge of release 1.2's copies before the equivalence proof keyed a copy on every input net, so after
the stitch it found no cell to merge any copy into (design review, finding H2). Its key now leaves out the scan
input of a scan flop whose scan enable, traced through buffers and inverter pairs, comes from ``scan_en``, which the
proof holds at 0. Cell family, data, clock and scan enable must still be equal, and a copy whose data pin is on
another net is still refused (``make merge-refusal``, in CI). The stitched final netlist's equivalence needs release
1.2's final layout, so it runs under ``make signoff`` (``make eco3-equiv``), and CI runs release 1.5's lock and the
merge's refusal test.

Scan
----

The chain list and the scan shift check cover all 5,864 flops. Chains 2 and 12 gain two flops and chain 13 gains
one, which makes its length odd, so its ``scan_out`` is inverted against release 1.2's. The floorplan and scan
check traces the chains in the final DEF.
