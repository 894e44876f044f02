=====================
Cetus-URPF interface
=====================

Cetus-URPF answers source-address checks from four packet pipes and keeps its prefix table behind an APB4 port.
Each pipe has a valid/ready request port and a response port without ready. A request accepted in one cycle is
answered exactly 24 cycles later. Software writes and reads the table through staging registers and a command
register on the APB port, and the block applies each command to both of its table copies. This document gives
everything that can be seen at the ports and registers. The table format, the walk and the timing behind them are
in the Cetus-URPF specification.

Ports
=====

The module is ``cetus_urpf``, with one parameter, ``WINDOW_DEPTH`` (default 48, legal 24 to 48), which sizes the
response windows and changes nothing at the ports. The module header lists ``core_clk``, ``core_rst_n``,
``apb_clk``, ``apb_rst_n``, then pipes 0 to 3 (each with its request ports and then its response ports, in the
order of the table below), then the APB ports and the scan ports.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     - 
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     - 
     - APB clock, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``req<p>_valid``
     - in
     - 1
     - ``core_clk``
     - request valid
   * - ``req<p>_ready``
     - out
     - 1
     - ``core_clk``
     - the pipe's queue can take a request in this cycle
   * - ``req<p>_addr``
     - in
     - 32
     - ``core_clk``
     - IPv4 source address
   * - ``req<p>_port``
     - in
     - 6
     - ``core_clk``
     - ingress port, 0 to 63
   * - ``req<p>_mode``
     - in
     - 2
     - ``core_clk``
     - check mode (0 no check, 1 loose, 2 strict, 3 loose without the default route)
   * - ``req<p>_tag``
     - in
     - 8
     - ``core_clk``
     - returned with the verdict
   * - ``rsp<p>_valid``
     - out
     - 1
     - ``core_clk``
     - response valid, one cycle per accepted request
   * - ``rsp<p>_tag``
     - out
     - 8
     - ``core_clk``
     - tag of the request
   * - ``rsp<p>_pass``
     - out
     - 1
     - ``core_clk``
     - verdict, 1 forwards the packet
   * - ``rsp<p>_hit``
     - out
     - 1
     - ``core_clk``
     - the walk ended on a valid result
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_clk``
     - write byte lanes
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - read data, 0 outside read access phases
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - low while the APB logic is in reset, high otherwise
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - transfer refused, only in the access phase
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - 
     - scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - 
     - scan chain outputs, tied to 0 in the RTL

Here *p* is 0 to 3. The pipe inputs feed registers at the pins with nothing but a load enable in front of them, and
every pipe output comes straight from a register. The clock periods and port budgets are in the Cetus-URPF
specification, Clocks, resets and test and Timing budget. After scan insertion there are 16 chains, chains 0 to 14
on ``core_clk`` and chain 15 on ``apb_clk``, shifted with ``scan_en`` high.

Lookups
=======

A request is accepted at a rising edge of ``core_clk`` at which ``req<p>_valid`` and ``req<p>_ready`` are both
high. We call the cycle that ends at that edge the acceptance cycle *c*. The block reads the address, port, mode
and tag only in that cycle. It places no rule on valid, which may rise, fall or change its fields in any cycle.

``req<p>_ready`` comes from a register. It is high in a cycle when the pipe's two-entry queue holds fewer than
two requests at the start of that cycle, and low in every cycle in which the core logic is in reset. A pipe that
offers a request in every cycle is accepted in 31 of every 32 cycles when it is alone or with one other such pipe,
and in 31 of every 64 cycles on average when all four pipes do the same.

Each accepted request is answered once, in cycle *c* + 24, unless a core reset comes first. ``rsp<p>_valid`` is
high for that one cycle, and ``rsp<p>_tag``, ``rsp<p>_pass`` and ``rsp<p>_hit`` carry the answer in the same
cycle. In every cycle in which ``rsp<p>_valid`` is low, the three fields are 0. The response port has no ready and
cannot be held off. The latency is fixed, so the responses of a pipe leave in acceptance order with the spacing of
their acceptances, at most one per cycle. The pipes are independent of each other.

For example, requests of pipe 2 accepted in cycles 100, 101 and 104 are answered on ``rsp2_*`` in cycles 124, 125
and 128, whatever the other pipes do.

.. list-table::
   :header-rows: 1
   :widths: 12 24 40 24

   * - mode
     - check
     - ``rsp<p>_pass``
     - ``rsp<p>_hit``
   * - 0
     - none
     - 1
     - result valid
   * - 1
     - loose
     - result valid
     - result valid
   * - 2
     - strict
     - result valid and the port's bit in the bitmap
     - result valid
   * - 3
     - loose without the default route
     - result valid, unless the enable is set and the best leaf is *D*
     - result valid

The result valid bit, the bitmap and the walk that finds them are defined in the Cetus-URPF specification, Table
format and walk. A request in mode 0 still walks the table and reports its hit. In mode 3, *D* and the enable
come from the default-route register (Registers, Default route), and a lookup that matched only the default route
fails. Release 1.0 reserved mode 3 and checked it as strict.

Registers
=========

The APB port is an APB4 slave with 32-bit registers at byte offsets ``apb_paddr[11:0]``, of which bits 1:0 are
ignored. There are no wait states. A transfer completes in its first access cycle, a write takes effect at the
edge that ends the access phase, and ``apb_prdata`` and ``apb_pslverr`` are valid in the access cycle. Writes
honour ``apb_pstrb``, one bit per byte lane. Unused bits read 0 and ignore writes. Reads ignore ``apb_pwdata``
and ``apb_pstrb``. APB4 keeps the strobes low in a read, and a read that sets them anyway writes nothing and
returns the register with the same response as any other read.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - offset
     - name
     - access
     - fields and reset value
   * - 0x000
     - STATUS
     - R, W1C
     - [0] busy, [1] done, [2] aborted, [3] core_reset. Writing 1 to bit 3 clears it. Reset: busy as below,
       done 0, aborted 0, core_reset 1.
   * - 0x004
     - COMMAND
     - RW
     - [1:0] op (1 write, 2 fill, 3 read). A write starts a command. A read returns the op of the last command
       started. Reset 0.
   * - 0x008
     - TARGET
     - RW
     - [2:0] target, [8] lane for reads. Reset 0.
   * - 0x00C
     - INDEX
     - RW
     - [10:0] index, the first index of a fill. Reset 0.
   * - 0x010
     - LAST
     - RW
     - [10:0] last index of a fill. Reset 0.
   * - 0x020 to 0x02C
     - DATA0 to DATA3
     - RW
     - staged word, DATA0 holds bits 31:0 and DATA3 bits 127:96. Reset 0.
   * - 0x030 to 0x03C
     - READ0 to READ3
     - R
     - word of the last completed read command, in the same order. Bits beyond the target's width read 0.
       Reset 0.

Every reset value above is taken on an APB reset. A core reset changes no register except through the status
bits.

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 16 40

   * - target
     - memory
     - index range
     - word width
     - the word written is
   * - 0
     - root
     - 0 to 2047
     - 39
     - DATA bits 38:0
   * - 1 to 4
     - L1 to L4
     - 0 to 255
     - 128
     - DATA bits 127:0
   * - 5
     - result
     - 0 to 255
     - 64
     - DATA bits 63:0
   * - 6
     - bitmap
     - 0 to 127
     - 64
     - DATA bits 63:0
   * - 7
     - default-route register
     - 0 to 0
     - 12
     - DATA bits 11:0

Release 1.0 had no target 7 and refused it at COMMAND.

Default route
-------------

Software gives the default route (0.0.0.0/0) a leaf index *D* of its own, which no other leaf may use. Its leaf
pushing then puts *D* into the default leaf of every root entry that no longer prefix covers, so a walk whose best
leaf is *D* has matched the default route alone. Software writes *D* to target 7 with the enable set.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - [10:0]
     - *D*, the default route's leaf index
   * - [11]
     - enable. At 0, mode 3 checks as mode 1.

Each lane has its own copy. A write or a fill of target 7 writes DATA0[11:0] into both copies in the same core
cycle. A read returns the copy of the lane in TARGET[8] in READ0[11:0], and every other READ bit is 0.

The register has no reset. A core reset and an APB reset leave it as it is, and after power-up it is unknown until
written, as the tables are. Bring-up must therefore write target 7 with the rest of the table before the first
request in mode 3. One write command sets both lanes, and a read of each lane shows what it holds. Until the first
write, a mode-3 verdict is unknown.

Status
------

The busy bit is 1 from the access edge of an accepted COMMAND write until the command handshake has returned to
idle. It is also 1 while a core reset is being reported to the APB side, and after an APB reset until the core's
acknowledge and busy are both low. A STATUS read in the transfer right after an accepted COMMAND write already
returns busy 1.

The done bit is 1 when the last command completed normally, and aborted is 1 when it was ended by a core reset. Both
clear when a command starts, and the end of the command sets one of them. When a STATUS read returns busy 0, done
and aborted in the same read give the outcome of the last command. core_reset is sticky. It is set for each core
reset that the APB side sees, is 1 after every APB reset, and is cleared only by writing 1 to bit 3. If the set and
the clear meet at one edge, the set wins. STATUS writes are accepted at any time, busy or not, and writes to bits 0
to 2 are ignored.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - op
     - command
     - effect
   * - 1
     - write
     - Writes the staged word into target[INDEX] in both lanes, as one token in one reserved cycle.
   * - 2
     - fill
     - Writes the staged word into target[INDEX] to target[LAST] in both lanes, one index per reserved cycle
       (every 32 core cycles).
   * - 3
     - read
     - Reads target[INDEX] from the lane in TARGET[8] into READ0 to READ3.

A COMMAND write starts nothing, leaves every register as it was and gets ``apb_pslverr`` when any of these holds:
busy is 1, ``apb_pstrb[0]`` is 0, op is 0, INDEX is beyond the target's range, or, for a fill, LAST is beyond the
range or below INDEX. LAST is ignored by write and read.

Software runs a command as follows:

1. Read STATUS until busy is 0.
2. Write TARGET, INDEX, LAST (for a fill) and DATA0 to DATA3 (for a write or fill). Only the words that change
   need to be written, since the staging registers keep their values.
3. Write COMMAND with the op. An error response means that nothing started.
4. Read STATUS until busy is 0. done 1 means that the command completed and, for a read, that READ0 to READ3 hold
   the word. aborted 1 means that a core reset ended it, and a write or fill may then have landed in part or not
   at all.

Completion time
~~~~~~~~~~~~~~~

A command that no reset interrupts completes at a fixed time, set by the handshake and the reserved cycle. The
core samples the request through two flops at the first two ``core_clk`` edges after the access edge of the
COMMAND write, and copies the command at the third. The first token enters the lanes at the end of the first
reserved cycle that begins at least two cycles after the copy, and each further token of a fill enters 32 cycles
after the one before. The acknowledge rises 16 ``core_clk`` cycles after the end of the reserved cycle that carries
the last token. For a read the word has been captured by then. The APB side samples the acknowledge through two
flops and sets done, and for a read loads READ0 to READ3, at the third ``apb_clk`` edge after the acknowledge
rises. A STATUS read returns done when its access edge comes after that edge.

This gives the bounds below for a command of *n* tokens (1 for a write or a read, LAST - INDEX + 1 for a fill).
*E* is the end of the reserved cycle that carries the last token, *e* the access edge of the COMMAND write, *Tc*
the ``core_clk`` period and *Ta* the ``apb_clk`` period. Each bound is on the access edge of a STATUS read.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - bound
     - access edge of the STATUS read
     - at 0.8 ns and 10 ns
   * - first read to return done, from *E*
     - later than *E* + 16 *Tc* + 3 *Ta*
     - *E* + 42.8 ns
   * - first read to return done, from *e*
     - later than *e* + (32 *n* - 11) *Tc* + 3 *Ta*
     - *e* + 21.2 ns + *n* x 25.6 ns
   * - every read returns done from
     - *e* + (32 *n* + 21) *Tc* + 3 *Ta*
     - *e* + 46.8 ns + *n* x 25.6 ns

For example, a single write returns done in a STATUS read whose access edge lies between 46.8 ns and 72.4 ns after
the COMMAND write's, depending on where the reserved cycle falls. The bounds hold as well for the first command
after a core reset, once the reset has been reported and busy has returned to 0. Where the reserved cycles fall
after a core reset is given in the Cetus-URPF specification, Tokens.

Error responses
---------------

``apb_pslverr`` is high only in an access phase, and only in these cases:

* a read or write at an unmapped offset (0x014 to 0x01C, and 0x040 and above),
* a write to READ0 to READ3,
* a write to TARGET, INDEX, LAST or DATA0 to DATA3 while busy is 1, which leaves the register unchanged,
* a COMMAND write refused as listed under Commands.

Where requests meet
===================

Two lanes and one pipe
----------------------

The two lanes never answer one pipe in the same cycle. A pipe's queue gives the crossbar at most one head per
cycle, so at most one lookup of a pipe enters the lanes at any edge, and both lanes take the same number of cycles
from entry to the window. The window still has a write port for each lane, so the case needs no arbitration, and
an assertion checks that it does not occur.

Two pipes and one lane
----------------------

When more than two queue heads wait, the round robin in the request crossbar decides which go first. The choice
changes the wait inside the block, and so the cycles in which ``req<p>_ready`` is low, but never the response
cycle: every response still leaves at *c* + 24. The rule is in the Cetus-URPF specification, Queue wait.

Lookups and table writes
------------------------

A lookup sees exactly the writes whose token entered its lane before it did, whether the write is in place or part
of a copy-on-write change. Lane entry, not acceptance, is the point that counts, and the Cetus-URPF specification,
Table updates, gives the mechanism. At the ports this leaves a window in which the order is free:

* a lookup accepted in a core cycle that ends before the access edge of the COMMAND write never sees the command's
  writes,
* a lookup accepted after STATUS has returned done for the command sees all of them,
* a lookup accepted in between may see none, some or all of them. For a write this is one word, seen or not. A fill
  is seen index by index, in index order.

A copy-on-write publish is atomic for each lookup. When the new words have been written by earlier commands into
slots that no current path reaches, and one root entry is then written to point at them, every lookup walks either
the old words or the new ones, never a mix. Software may reuse the old words once the publishing command has
returned done.

In-place writes, such as a change to a result byte or to a bitmap, take effect without a publish. A lookup in
flight reads the old or the new word by the rule above.

A write of target 7 follows the same rule as any table write, and both lanes change at the same edge. A mode-3
lookup accepted while the order is free is checked against either the old or the new *D* and enable.

A command while busy
--------------------

A COMMAND write while busy is 1 is refused with ``apb_pslverr``. It starts nothing and changes no status bit. Only
one command is in the block at any time.

A staging write while busy or during a fill
-------------------------------------------

A write to TARGET, INDEX, LAST or DATA0 to DATA3 while busy is 1, including during a fill, is refused and leaves
the register unchanged. The command in progress uses the values that the core copied when it took the command, so
it is not disturbed either way. Reads of every register are allowed at any time. READ0 to READ3 change only when a
read command completes, in the same edge that sets done.

Resets
======

Each reset is synchronized inside its own domain, so the logic behind it is in reset from the third edge of its
clock after the reset pin falls until the third edge after it rises, give or take one edge for the synchronizer.
A reset pulse that covers two edges of its clock is always seen. A shorter pulse may or may not be seen, and when
it is seen it acts as a longer one would. The two resets may be asserted in either order and for any length.

Core reset
----------

While the core logic is in reset, every ``req<p>_ready`` and ``rsp<p>_valid`` is low in every cycle. Every lookup
that is still unanswered when the core logic enters reset is dropped and never answered, even one whose response
would have fallen after the reset. The tables and the default-route register keep their contents.

A command in progress ends as aborted, and core_reset is set. This holds for a core reset of any length that the
core sees, even one so short that no ``apb_clk`` edge falls inside it, because the core raises an event level that
stays up until the APB side has acknowledged it. The busy bit is 1 from the moment the APB side sees the event until
that handshake has finished, so COMMAND writes are refused from then on. The core lowers the event only once it has
left reset, so for a single reset the handshake ends after the reset. A command accepted before the APB side has
seen the event, whether it started before the reset or between the reset and the event's arrival, ends as aborted
too. A write or fill ended this way may have landed in part, in full or not at all. A command that the core had
completed before the reset, but whose acknowledge the APB side had not yet seen, also ends as aborted. If the
acknowledge and the event are seen at the same edge, the command ends as done. A core reset that begins while the
event of an earlier one is still high is reported together with it.

A second core reset can also begin after the core has lowered the first event but before the APB side has lowered
its acknowledge. The core raises the second event only once it sees that acknowledge low, so busy reads 0 for a
short time while the core is already in reset again. A COMMAND write that passes the checks under Commands is
accepted in that time. Like any command accepted before the APB side has seen the event, it ends as aborted when the
second event arrives, which also sets core_reset again. It writes nothing, since the core takes no command before
the second event's handshake, and the APB side has withdrawn the command by then. The next command after busy has
returned to 0 completes.

The length of that time follows from the handshake. The core lowers the first event at its first ``core_clk`` edge
out of reset, the fourth after the reset ends at the pin. The APB side lowers its acknowledge at the third
``apb_clk`` edge after that, and busy reads 0 from there. The core raises the second event at the third ``core_clk``
edge after the acknowledge falls, and busy reads 1 again from the second ``apb_clk`` edge after the event rises. At
0.8 ns and 10 ns, with the first event falling before the next ``apb_clk`` edge, busy reads 0 from the third to the
fifth ``apb_clk`` edge after the end of the first reset. A COMMAND write whose access edge is the fourth or the
fifth is then accepted, and STATUS reads 0xD (busy, aborted and core_reset) once the second event has arrived and
0xC after its handshake. Software that follows the steps under Commands reads busy 0 at the fourth edge at the
earliest, so its COMMAND write ends at the sixth edge or later and is refused.

After a core reset the core takes no command request that was already high when the reset ended until that request
has been low. This rule protects the command handshake and applies to nothing else. In particular it does not apply
to the pipe ports.

APB reset
---------

An APB reset has no effect on lookups. It holds ``apb_pready`` low in every cycle in which the APB logic is in
reset, and no transfer takes effect then. It returns every APB register to its reset value and leaves the tables and
the default-route register as they are. A command that the core had already taken runs to its end there, but its
outcome is not reported. The done and aborted bits stay 0, and READ0 to READ3 stay 0. The busy bit stays 1 after the
APB reset until the core's acknowledge and busy are both low. It also lowers the acknowledge of a core-reset event,
so an event that the APB side still sees high after the APB reset is acknowledged again, with busy 1 until that
handshake ends. A command written just before the APB reset takes effect may or may not run, and software should
stage it again.

First cycle after each reset
----------------------------

In the first ``core_clk`` cycle after the core reset ends, every ``req<p>_ready`` is high, since the queues are
empty. A request whose valid was held high through the reset is accepted in that cycle and answered 24 cycles
later. A mode-3 request accepted then is checked against the default-route register as it was before the reset.

In the first ``apb_clk`` cycle after the APB reset ends, ``apb_pready`` is high and a transfer whose access phase
falls in that cycle completes with its normal data and error response. A COMMAND write as that first access is
accepted when busy is 0 at that edge and refused with ``apb_pslverr`` when busy is 1, which is the case while a
command taken before the reset is still in the core.
