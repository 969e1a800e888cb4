====================================
Thrasher-DPC interface specification
====================================

Thrasher-DPC stages dequeue descriptors for the 64 consumer ports of the
queue manager. The scheduler, on the west side, fills descriptors for a port
against credits that the block sends. The mesh stop, on the east side, polls a
port and receives the oldest descriptor staged for it. An invalidate removes
every staged entry of one flow and queue and returns them to the scheduler on
the rollback port, in sequence order and with a new priority. An APB interface
on its own clock holds the port enables, the per-port watermarks and the memory
BIST control.

This document gives what is seen at the ports and registers of the top level,
``thrasher_dpc``. The pipeline, floorplan and clocking behind it are in the
Thrasher-DPC plan.

Conventions
===========

Every port is synchronous to the rising edge of ``core_clk``, except the APB
ports, which are synchronous to ``apb_clk``. Every output is driven from a
register, and no output depends combinationally on an input.

The block comes in two speed grades built from one RTL. ``core_clk`` runs at
900 MHz (1.111 ns) in the first and at 1 GHz (1.000 ns) in the second, and
``apb_clk`` runs at 100 MHz in both. A count of ``core_clk`` cycles in this
document holds at both grades, except for the few figures that rest on the
ratio of the two clocks. Those are given for each grade in Resets, section
Crossing timing at each grade.

* A valid/ready transfer happens at a rising edge at which both valid and
  ready are high. Readies are registered, so they never depend on the valid of
  the same cycle. A sender may raise or drop valid and change its payload in
  any cycle, and only the payload at the accepting edge counts.
* We number cycles from an accepted transfer. Cycle 0 ends with the edge that
  accepts it, and cycle n is the n-th cycle after cycle 0. An output is "in
  cycle n" when it is high during cycle n, so the receiver samples it at the
  edge that ends cycle n.
* ``fill_credit`` and ``rb_credit`` count cycles, not edges. Each cycle in
  which a bit is high is one credit, so a bit high for three cycles in a row
  carries three credits.
* ``ENTRIES`` is the number of entries per port, 10 (Thrasher-DPC plan,
  section Entries per port). It sets the watermark reset value and limit. Consumer port ``p`` belongs to
  partition ``p[5:3]`` and is port ``p[2:0]`` of that partition.

Fields
------

.. list-table:: Tag and word layouts
   :header-rows: 1
   :widths: 22 22 56

   * - word
     - bits
     - field
   * - ``fill*_tag[29:0]``
     - [29:19]
     - flow
   * -
     - [18:13]
     - queue
   * -
     - [12:10]
     - priority, not stored and never read back
   * -
     - [9:0]
     - sequence number
   * - ``rb_data[157:0]``
     - [157:147]
     - flow
   * -
     - [146:141]
     - queue
   * -
     - [140:138]
     - priority, replaced by the invalidate's ``inv_prio``
   * -
     - [137:128]
     - sequence number
   * -
     - [127:0]
     - descriptor as filled
   * - ``rsp*_data[133:0]``
     - [133:128]
     - consumer port, the polled port
   * -
     - [127:0]
     - descriptor, or 0 in an empty response

Ports
=====

.. list-table:: Clock, reset and test
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - core clock, 900 MHz or 1 GHz in operation by speed grade
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, sampled by ``core_clk`` (see Resets)
   * - ``apb_clk``
     - in
     - 1
     - APB clock, 100 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - APB reset, active low, sampled by ``apb_clk``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in operation and in BIST
   * - ``scan_in``
     - in
     - 34
     - chain inputs. Bit 4k+c is chain c (0 to 3) of partition k, bit 32 is
       the top's ``core_clk`` chain and bit 33 the top's ``apb_clk`` chain
   * - ``scan_out``
     - out
     - 34
     - chain outputs, numbered as ``scan_in``. The chains are stitched in the
       layout, so the RTL drives these to 0

.. list-table:: Scheduler side (west)
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``fill0_valid``
     - in
     - 1
     - lane 0 carries a fill
   * - ``fill0_ready``
     - out
     - 1
     - lane 0 can take a fill. Always equal to ``fill1_ready``
   * - ``fill0_port``
     - in
     - 6
     - consumer port of the fill
   * - ``fill0_tag``
     - in
     - 30
     - tag of the fill
   * - ``fill0_data``
     - in
     - 128
     - descriptor
   * - ``fill1_*``
     - 
     - 
     - lane 1, the same five ports as lane 0
   * - ``fill_credit``
     - out
     - 64
     - bit p high for one cycle gives one fill credit for port p
   * - ``inv_valid``
     - in
     - 1
     - an invalidate is presented
   * - ``inv_ready``
     - out
     - 1
     - the block can take an invalidate
   * - ``inv_flow``
     - in
     - 11
     - flow to match
   * - ``inv_queue``
     - in
     - 6
     - queue to match
   * - ``inv_prio``
     - in
     - 3
     - priority written into every rollback word of this invalidate
   * - ``rb_valid``
     - out
     - 1
     - one rollback word in this cycle
   * - ``rb_data``
     - out
     - 158
     - rollback word, valid with ``rb_valid``
   * - ``rb_credit``
     - in
     - 1
     - high for one cycle returns one rollback credit

.. list-table:: Mesh-stop side (east)
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``poll0_valid``
     - in
     - 1
     - lane 0 carries a poll
   * - ``poll0_ready``
     - out
     - 1
     - lane 0 can take a poll. Always equal to ``poll1_ready``
   * - ``poll0_port``
     - in
     - 6
     - consumer port polled
   * - ``poll1_*``
     - 
     - 
     - lane 1, the same three ports as lane 0
   * - ``rsp0_valid``
     - out
     - 1
     - a response on lane 0 in this cycle. There is no ready, and the mesh
       stop takes every response
   * - ``rsp0_empty``
     - out
     - 1
     - the response carries no entry, valid with ``rsp0_valid``
   * - ``rsp0_data``
     - out
     - 134
     - port and descriptor, valid with ``rsp0_valid``
   * - ``rsp1_*``
     - 
     - 
     - lane 1, the same three ports as lane 0

.. list-table:: APB (south), all on ``apb_clk``
   :header-rows: 1
   :widths: 24 8 8 60

   * - port
     - dir
     - width
     - description
   * - ``apb_psel``
     - in
     - 1
     - select
   * - ``apb_penable``
     - in
     - 1
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - byte address, bits [1:0] ignored
   * - ``apb_pwdata``
     - in
     - 32
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - read data, valid while ``apb_pready`` is high
   * - ``apb_pready``
     - out
     - 1
     - high for exactly one cycle per access, ending it
   * - ``apb_pslverr``
     - out
     - 1
     - error, valid while ``apb_pready`` is high

Output values between transfers
-------------------------------

Outputs that come with a valid, or matter only in one cycle, have the
following values in the other cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - output
     - value
   * - ``rsp*_data``, ``rsp*_empty``
     - 0 in every cycle in which the lane's ``rsp*_valid`` is 0. The one
       exception is ``rsp*_data`` in the first cycle of a core reset (cycle
       r+4 in Ports during a reset), which may still carry the port and
       descriptor of a response that the reset dropped
   * - ``rb_data``
     - the last word sent, held while ``rb_valid`` is 0. Before the first
       word after a core reset its value is undefined
   * - ``fill_credit``
     - each bit is 0 except in a cycle that carries a credit for its port
   * - ``apb_prdata``, ``apb_pslverr``
     - outside the cycle in which ``apb_pready`` is high they keep the
       values of the last completed access. A write returns in
       ``apb_prdata`` what a read of its address would have returned just
       before it. Both are 0 after an APB reset, and after a core reset once
       it is seen in ``apb_clk`` (see Crossing timing at each grade), until
       the next access completes

Normal operation
================

Fills and credits
-----------------

A fill carries a consumer port, a tag and a descriptor. The scheduler sends a
fill for port p only against a credit for p that it holds, and each fill uses
one credit. Because of this rule a fill never finds its port full.

* Both lanes can carry a fill in one cycle, to any ports, including the same
  port. When they carry fills of one flow for one port, lane 0 carries the
  older.
* ``fill0_ready`` and ``fill1_ready`` are one registered signal, so the lanes
  accept or stall together. The readies are high outside reset and outside
  memory BIST, except while a fill waits inside for a partition taken by an
  older fill. Two fills a cycle to different partitions are taken every cycle.
* Fills of one port are staged in the order of acceptance, lane 0 before
  lane 1 within a cycle.
* A fill accepted in cycle c is seen by every poll accepted in cycle c+3 or
  later, and never by a poll accepted in cycle c-3 or earlier. A poll
  accepted in cycles c-2 to c+2 may or may not see it. The window reaches
  back before c because a poll can wait inside the block (see Latency and
  throughput). Because fills of one port are staged in acceptance order, a
  poll never sees a fill before an older fill of the same port.

The block counts, for each port p, C(p) = credits sent for p minus entries of
p that have left. An entry leaves when a poll takes it or when the block reads
it for rollback, which can be some cycles before its word appears on
``rb_data``.

Credit rule. In every cycle in which port p is enabled, the block is out of
reset, no BIST run is in progress and C(p) is below ``WMARK[p]``, the block
sends one credit for p and C(p) rises by one.

* After a core reset every port is disabled and C(p) is 0, so no credit is
  sent until a port is enabled. Enabling a port with nothing staged gives
  ``WMARK[p]`` credits in consecutive cycles.
* Disabling a port stops new credits only. Its staged entries stay and can be
  polled or invalidated, and the credits that the scheduler holds stay valid.
* Raising the watermark sends credits up to the new value. Lowering it sends
  no credit until entries have left and C(p) is below the new value.
* A write to ``PORT_EN0``, ``PORT_EN1`` or ``WMARK[p]`` is in force in every
  partition by the cycle in which ``apb_pready`` rises for it. Before that
  cycle, credits follow the old or the new value.

What the ports show of this rule can be checked as follows. Let S(p) be the
credits seen for p, minus the non-empty responses and rollback words of p seen
so far, minus the entries of p that an invalidate has matched and that have
not yet appeared on ``rb_data``.

* A credit for p never takes S(p) above ``WMARK[p]``, or above either value
  while a write to it is on its way. So after the watermark is lowered below
  S(p), no credit for p is seen until S(p) is below the new value.
* A credit that becomes possible because a poll took an entry appears no
  earlier than that poll's response.
* No credit for p is seen while the port is disabled, in the BIST run or in
  reset.
* When the block is quiet, S(p) equals ``WMARK[p]`` for every enabled port
  whose S(p) was not above it. Quiet means that for the last 12 cycles no fill,
  poll, response or rollback word was seen, ``inv_ready`` was high and no
  write to these registers was in progress.

Polls and responses
-------------------

A poll names a consumer port. Its response carries that port and either the
oldest entry staged for it (``rsp*_empty`` = 0) or no entry
(``rsp*_empty`` = 1, descriptor 0) when nothing visible is staged for the
port. Draining entries are never visible to a poll. The entry that a poll
returns has left the block.

* ``poll0_ready`` and ``poll1_ready`` are one registered signal. They are high
  outside reset, except for a cycle now and then while a poll waits inside or a
  rollback read is due. With no rollback pending, two polls a cycle to
  different partitions are taken every cycle.
* A response comes on either lane, and the port field says whose it is. At
  most one response comes on each lane in a cycle.
* Responses to one port come in the order of its polls. Across ports the
  order is free.
* Ports that are disabled are polled as usual.
* During a BIST run every poll is answered empty, with the usual latency.

Invalidate and rollback
-----------------------

An invalidate accepted in cycle 0 carries a key (``inv_flow``, ``inv_queue``)
and a new priority (``inv_prio``). It matches every entry whose fill was
accepted in cycle 0 or earlier, whose tag has that flow and queue, and which
no poll has returned. This holds wherever the fill is inside the block,
including a fill still waiting for its partition.

* A poll counts as after the invalidate only when it is accepted in a later
  cycle. A poll accepted in cycle 1 or later never returns a matched entry.
* A poll accepted in cycle 0 or earlier, including one still waiting inside
  the block, may return a matched entry, and the order between the two is
  free. An entry that a poll returns is not rolled back.
* Every other matched entry appears exactly once on ``rb_data``, with its
  priority field replaced by ``inv_prio``. The words of one invalidate appear
  in sequence order (see Interface rules) over all ports and partitions.
* Fills accepted in cycle 1 or later are not matched, even with the same flow
  and queue. They are staged as usual.
* ``inv_ready`` is low from cycle 1 until the invalidate has finished, so
  one invalidate is in flight at a time. The exact cycles are in Latency and
  throughput.

Each ``rb_valid`` cycle carries one word and spends one rollback credit. The
block holds ``RB_CREDITS`` = 8 rollback credits after a core reset, and each
``rb_credit`` cycle returns one. So at any time the words sent minus the
credits returned never exceed 8. When credits allow, words come one per cycle.
When the scheduler withholds credits, the rollback waits and ``inv_ready``
stays low. Fills and polls go on meanwhile.

APB registers
-------------

Every register is 32 bits wide at a word address. Bits not listed read 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 14 16 10 12 48

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``PORT_EN0``
     - RW
     - 0
     - bit p enables port p, for p from 0 to 31
   * - 0x004
     - ``PORT_EN1``
     - RW
     - 0
     - bit p enables port 32+p
   * - 0x008
     - ``BIST_CTRL``
     - W
     - none
     - a write with bit 0 set starts memory BIST. A write with bit 0 clear
       does nothing. Bits [31:1] are ignored. A read returns ``BIST_STATUS``
   * - 0x00C
     - ``BIST_STATUS``
     - R
     - 0
     - bit 0 busy (a run is in progress), bit 1 done (a run has finished
       since the core reset), bit 2 fail (the last finished run found an
       error), bit 3 idle (the block meets the start check's condition,
       see Idle bit)
   * - 0x010
     - ``BIST_FAIL``
     - R
     - 0
     - bit k set when partition k failed in the last finished run, k from 0
       to 7
   * - 0x100 + 4p
     - ``WMARK[p]``
     - RW
     - 10 (``ENTRIES``)
     - bits [3:0] hold the watermark of port p, for p from 0 to 63

Access rules:

* Each access is one APB transfer, a setup phase and then an access phase that
  lasts until ``apb_pready`` is high. ``apb_pready`` is high for exactly one
  cycle per access, and ``apb_prdata`` and ``apb_pslverr`` are valid in that
  cycle.
* The master keeps ``apb_psel``, ``apb_paddr``, ``apb_pwrite`` and
  ``apb_pwdata`` stable until ``apb_pready``, as APB requires. An access
  whose setup phase fell inside the APB reset is therefore still carried out
  once the reset ends, from its access phase.
* A write to ``WMARK[p]`` whose bits [31:4] are not all zero is refused
  with ``apb_pslverr`` = 1 and changes nothing, as is a write whose bits
  [3:0] hold a value above ``ENTRIES`` (11 to 15).
* A write to ``BIST_STATUS`` or ``BIST_FAIL`` is refused and changes nothing.
* ``BIST_STATUS`` bit 3 holds no stored value. It follows the block's
  contents, and a read shows it as it was when the core took the read (see
  Idle bit).
* An access to any other address gets ``apb_pslverr`` = 1 and read data 0,
  and writes nothing.
* Every register is held in ``core_clk`` flops and reached through a
  request/acknowledge crossing, so an access takes several ``apb_clk`` cycles.
  A write's effect is in force in the core when ``apb_pready`` rises for it.

Memory BIST
-----------

A write of 1 to ``BIST_CTRL`` bit 0 asks for a March C- run over both SRAMs of
every partition. The write completes only after the block has decided whether
to start.

#. Hold. ``fill0_ready``, ``fill1_ready`` and ``inv_ready`` go low for 16
   cycles (the settle time), so that every accepted fill reaches its
   partition and every issued read finishes. Polls, responses and rollback
   words go on as usual.
#. Check. The start is accepted when no entry is staged or draining in any
   partition, no fill is in the block, no rollback word is inside and no
   invalidate is in flight. Otherwise it is refused. The check sees the block
   as a read of the idle bit taken at the end of the hold's fifteenth cycle
   would (section Idle bit).
#. Refused. The readies return to their rules and the write completes with
   ``apb_pslverr`` = 1. Nothing else changes.
#. Run. The write completes with ``apb_pslverr`` = 0 and ``BIST_STATUS`` reads
   busy. The fill and invalidate readies stay low, polls are taken and
   answered empty, and no credit is sent. A second start during a run is
   refused at once.
#. End. ``BIST_STATUS`` reads done, with fail and ``BIST_FAIL`` from this
   run. Until then they keep the result of the previous run. The readies then
   return to their rules, and credits resume under the credit rule, whose
   counts the run left unchanged.

The SRAM contents after a run are zero. This has no effect, because nothing is
staged.

Idle bit
--------

``BIST_STATUS`` bit 3 shows the condition that the start check tests: no
entry is staged or draining in any partition, no fill is in the block, no
rollback word is inside and no invalidate is in flight. The BIST control
registers this condition in every cycle, and a read returns the registered
value in the cycle in which the core takes the read. A read of ``BIST_CTRL``
returns the bit too. It is a hint for software. A fill or invalidate accepted
after the read can still make a start refused, and polls during the hold can
still let a start pass that the bit did not promise.

The core takes a read at the third rising edge of ``core_clk`` after the
rising edge of ``apb_clk`` that comes three ``apb_clk`` cycles before the one
at which ``apb_pready`` rises. Where that ``apb_clk`` edge and a ``core_clk``
edge fall within a flop's setup and hold window, the read can be taken one
``core_clk`` edge later. For a read taken at the edge that ends cycle t, the bit
is 0 while one of the following holds it, and 1 otherwise.

.. list-table:: What holds the idle bit at 0
   :header-rows: 1
   :widths: 34 66

   * - cause
     - reads taken at the end of cycle t that show 0
   * - a fill accepted in cycle c
     - t = c+2, and t from c+4 until one of the next two rows ends it. In
       t = c+3 the bit can read 1 when nothing else holds it, because the
       fill is then between the fill distributor and its partition
   * - its entry returned by a poll, in a response in cycle R
     - t up to R
   * - an invalidate accepted in cycle a, with ``inv_ready`` high again in
       cycle L
     - t from a+2 to L, for the invalidate and for every entry that it
       matched and that no poll returned
   * - a core reset, ``core_rst_n`` first sampled low in cycle r and first
       sampled high again in cycle s
     - t from r+4 to s+4

Special cases:

* During a BIST run the bit reads 1, because a run starts only on an idle
  block and the fill and invalidate readies stay low. ``BIST_STATUS`` then
  reads busy and idle together. Polls during the run do not change it.
* During the hold of a start the bit follows the table. The hold keeps
  ``inv_ready`` low, so for an invalidate that finishes during the hold, L is
  the cycle in which ``inv_ready`` would have risen without it, never earlier
  than a+13.
* After a refused start nothing has changed, so the bit reads 0 unless polls
  have since taken the last entries.
* A core reset clears the bit to 0, but no read is taken from r+4 to s+4. A
  read that waits through the reset is carried out after it (see Resets) and
  reads 1, since the reset empties the block, unless a fill or invalidate has
  been accepted since. A read that the core carried out before the reset
  shows the block as it was then.
* The APB reset does not touch the bit. While the APB side is in reset no
  read completes, and a read cut by the reset is abandoned. The next read
  shows the block as it is.

Interface rules
===============

The order that the block keeps rests on these rules. The scheduler and the
mesh stop keep them, and the testbench checks them on its own side. After a
violation the block's behaviour is not defined.

* The scheduler fills port p only against a credit for p that it holds.
* A flow's fills reach any one port in sequence order. When both lanes carry
  fills of one flow for one port in one cycle, lane 0 carries the older.
* Sequence order is modulo 1024. Sequence number a is before b when
  (b - a) mod 1024 lies in 1 to 511. The entries of one flow that the block
  holds at any time, from the acceptance of their fills until they are
  returned, stay within 511 of each other, so this order is total among them.
  Two such entries never carry the same sequence number. If they did, the
  order between them on ``rb_data`` would be free.
* The scheduler returns a rollback credit only for a word that it has
  received, so the block never holds more than 8 rollback credits.
* The mesh stop takes every response, with no back pressure.
* The APB master makes one access at a time.
* The scheduler and the mesh stop share ``core_rst_n`` with the block. In a
  core reset they drop the fill credits they hold, their outstanding polls and
  their expected rollback words.

The block keeps the following order.

* The entries of a port are staged in fill acceptance order, and a poll
  returns the oldest staged entry of its port.
* Each entry is returned exactly once, by a response or by a rollback word.
  Nothing is lost or duplicated.
* The rollback words of an invalidate come in sequence order.

Latency and throughput
======================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - quantity
     - bound, counted from the cycle of acceptance (cycle 0)
   * - poll to response
     - response in cycle 5 to 8. A poll waits up to 3 cycles inside before
       its read, so the specification's limit of 8 is met with no margin
   * - fill visibility
     - the window of Fills and credits
   * - invalidate effective
     - no poll accepted in cycle 1 or later returns a matched entry (the
       specification's limit is 4)
   * - ``inv_ready`` after acceptance
     - When no word is rolled back, low in cycles 1 to 12 inclusive and high
       in cycle 13. Otherwise low from cycle 1 through the cycle after the
       last rollback word and high in the cycle after that (cycle L+2 for a
       last word in cycle L, which always falls after cycle 12). A BIST hold
       or run that has begun keeps it low
   * - rollback drain
     - with each rollback credit returned within 2 cycles of its word, the
       last of N words appears by cycle 48 + 2N
   * - fill readies low for a partition conflict
     - at most 3 consecutive cycles
   * - fills
     - 2 per cycle, both lanes, to different partitions
   * - responses
     - 2 per cycle, both lanes, polls to different partitions
   * - rollback words
     - 1 per cycle while credits allow
   * - credits
     - at most 1 per cycle for each port
   * - APB access
     - ``apb_pready`` within 16 ``apb_clk`` cycles of the setup phase, when
       neither reset intervenes
   * - BIST hold and run
     - fill and invalidate readies back within 1,340 ``core_clk`` cycles of
       the start of the hold. The run is 10 cycles on each of the 128 SRAM
       addresses, 1,280 cycles, after the 16-cycle hold and the check

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - poll and invalidate on one slot in one cycle
     - The poll wins when its slot selection and the invalidate's state change
       fall on one edge. At the ports, a poll accepted in the invalidate's
       cycle or earlier may return a matched entry, and the order is free. The
       entry is then not rolled back. A poll accepted later never returns it
   * - fill and invalidate of one flow
     - Fills accepted in the invalidate's cycle or earlier are matched,
       wherever they are inside (in a lane register, waiting for a partition or
       being written). Fills accepted later are staged as usual and are not
       rolled back. There is no free order here
   * - two fill lanes on one partition
     - Both fills are accepted. Lane 0 is written first and lane 1 a cycle
       later, and both readies fall for up to 3 cycles while the later one
       waits. Polls follow the visibility rule. For one port, lane 0's fill is
       staged ahead of lane 1's
   * - two poll lanes on one partition
     - Both polls are accepted. Lane 0's poll goes first and lane 1's waits
       at least a cycle, within the latency bound. For one port, lane 0's
       poll gets the older entry and its response comes first
   * - poll and fill on one port
     - The fill visibility rule decides. A poll that does not see the fill
       returns an older entry or an empty response
   * - rollback read and poll on one read port
     - Polls have the port first. A rollback read that waited a cycle takes
       the next cycle, and a poll to that partition waits up to 3 cycles in
       all, within the latency bound. Under continuous polls a partition
       still reads for rollback at least every second cycle
   * - credits when a port is enabled
     - Credits follow in consecutive cycles until C(p) reaches ``WMARK[p]``
   * - credits when a port is disabled
     - New credits stop. Staged entries stay and can be polled or
       invalidated. Credits held by the scheduler stay valid and their fills
       are taken
   * - credits when a watermark changes
     - A raised watermark sends credits up to the new value. A lowered one is
       reached as entries leave. Credits sent before the write is in force
       follow either value
   * - rollback word and ``rb_credit`` in one cycle
     - Both count. The credit returned can carry the next word
   * - APB access during a core reset
     - The access waits with ``apb_pready`` low until the core reset, as seen
       in ``apb_clk``, has ended, and is then carried out on the reset values.
       See Resets for an access already in flight
   * - APB access during an APB reset
     - ``apb_pready`` stays low. The master is reset too and abandons the
       access. The core registers hold either the whole effect of the access
       or none of it
   * - BIST start with entries staged
     - Refused, unless polls during the hold take every staged entry
   * - BIST start with entries draining
     - Refused if they still drain at the check. The descriptors stay in the SRAMs and the drain continues when
       rollback credits return
   * - BIST start with fills in flight
     - A fill accepted before the hold is written during the hold, so the
       start is refused unless a poll during the hold takes that entry
   * - BIST start with an invalidate in flight
     - Refused if it is still in flight at the check
   * - BIST start on an idle block
     - Accepted. An idle block here means that every entry ever filled has
       been returned at the ports, no invalidate is in flight and no poll is
       accepted during the hold
   * - BIST start during a run
     - Refused at once, without a hold
   * - read of ``BIST_STATUS`` or ``BIST_CTRL`` and a fill or invalidate
       in nearby cycles
     - The read shows a fill or invalidate accepted two or more cycles
       before the core takes the read, and not one accepted later. See Idle
       bit for the cycles, and for the one cycle in which a fill can still
       read as idle
   * - core reset during a BIST run or a drain
     - The run stops and ``BIST_STATUS`` is cleared. Staged, draining and
       in-flight entries are dropped with the rest of the core state

Resets
======

Both resets are synchronous and active low. ``core_rst_n`` is sampled by
``core_clk`` and ``apb_rst_n`` by ``apb_clk``. Both clocks must run during
either reset.

What each reset does
--------------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset
     - effect
   * - core alone
     - Every staged, draining or in-flight entry is dropped, along with
       outstanding polls and rollback words. C(p) goes to 0 for every port.
       ``PORT_EN0`` and ``PORT_EN1`` go to 0 (all ports disabled), every
       ``WMARK[p]`` to ``ENTRIES`` (10), BIST to idle with ``BIST_STATUS`` and
       ``BIST_FAIL`` cleared, the rollback credits to 8 and the invalidate
       epoch to its reset value. The APB side keeps running, and its accesses
       wait as described below
   * - APB alone
     - The APB interface and both sides of the crossing return to idle. Every
       register keeps its value and the core runs on. An access in flight when
       the reset begins either took its whole effect or none
   * - both
     - Both of the above

Ports during a reset
--------------------

No port accepts a transfer while the logic behind it is in reset.

* ``core_rst_n`` passes through three register stages on its way to the
  flops. If it is first sampled low at the edge that ends cycle r, the whole
  core is in reset from the edge that ends cycle r+3. From cycle r+4 on,
  ``fill0_ready``, ``fill1_ready``, ``inv_ready``, ``poll0_ready`` and
  ``poll1_ready`` are low, ``fill_credit`` is 0, and ``rb_valid``,
  ``rsp0_valid`` and ``rsp1_valid`` are 0. Transfers accepted in cycles r to
  r+3 are dropped with the rest of the state. ``rb_credit`` is ignored
  through cycle s+2 and counts from cycle s+3, when the core leaves reset
  with its 8 rollback credits.
* If ``core_rst_n`` is first sampled high again at the edge that ends cycle s,
  the core leaves reset at the edge that ends cycle s+3. The readies stay low
  through cycle s+3 and follow their rules from cycle s+4, so a transfer can be
  accepted in cycle s+4. No credit comes until a port is enabled.
* ``apb_pready`` is low while the APB side is in reset. After the APB reset
  ends, an access is carried out as usual, including one whose setup phase
  fell inside the reset.
* An access to the registers waits with ``apb_pready`` low while the core
  reset, synchronized into ``apb_clk``, is active. It is then carried out.
* An access in flight when a core reset begins ends in one of two ways. If
  ``apb_pready`` rises within 4 ``apb_clk`` cycles after ``core_rst_n`` was
  first sampled low, the core carried the access out before its reset, and the
  reset undoes a write. Otherwise the access is carried out again after the
  core reset, on the reset values, and its effect stands. In that case a BIST
  start write is checked on the block as it is after the reset.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum low time
     - derivation
   * - ``core_rst_n``
     - 4 ``apb_clk`` periods in whole ``core_clk`` cycles, plus 4
       ``core_clk`` cycles (for each grade see Crossing timing at each grade)
     - The APB side sees the core reset through a 2-flop synchronizer in
       ``apb_clk``. A pulse of 4 ``apb_clk`` periods (40 ns) contains 4
       ``apb_clk`` edges whatever the phase. The first may be metastable, so
       the APB side of the crossing and ``apb_pready`` still get at least 3
       cycles of reset. We add 4 ``core_clk`` cycles for the 3 pipeline stages
       and the edge at which the flops reset. Every handshake of the crossing
       is reset on both sides within this time
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles (40 ns)
     - The APB reset passes 2 stages in ``apb_clk``, and the APB logic needs
       one more edge in reset, which makes 3. The fourth cycle lets the
       2-flop synchronizer into ``core_clk`` (2 ``core_clk`` cycles) reset
       the core side of the crossing before the APB side leaves reset

Crossing timing at each grade
-----------------------------

The register crossing and the two resets count time in both clocks. The table
gives each such rule in the clock that sets it and its value at each grade.
Time is counted from the edge at which ``core_rst_n`` is first sampled low
(the edge that ends cycle r in Ports during a reset), or from the edges named
in the rule.

.. list-table::
   :header-rows: 1
   :widths: 24 34 21 21

   * - figure
     - rule
     - 900 MHz (1.111 ns)
     - 1 GHz (1.000 ns)
   * - ``core_rst_n`` minimum
     - 4 ``apb_clk`` periods (40 ns) in whole ``core_clk`` cycles, plus 4
       ``core_clk`` cycles
     - 36 + 4 = 40 cycles (44.4 ns)
     - 40 + 4 = 44 cycles (44.0 ns)
   * - ``apb_rst_n`` minimum
     - 4 ``apb_clk`` cycles, the fourth of which must hold the 2
       ``core_clk`` edges of the synchronizer into ``core_clk``
     - 4 cycles (40 ns), 2.2 ns of synchronizer
     - 4 cycles (40 ns), 2.0 ns of synchronizer
   * - last ``apb_pready`` of an access that the core carried out before its
       reset
     - within 4 ``apb_clk`` cycles of the first low sample. The core reset
       leaves its pipeline 2 ``core_clk`` cycles after that sample, and
       ``apb_pready`` can rise at the third ``apb_clk`` edge after that at
       the latest, which is less than 4 ``apb_clk`` cycles from the sample
     - within 36 ``core_clk`` cycles
     - within 40 ``core_clk`` cycles
   * - ``apb_prdata`` and ``apb_pslverr`` cleared by a core reset
     - at the fourth ``apb_clk`` rising edge after the core reset leaves its
       pipeline at the latest, which is 2 ``core_clk`` cycles and 4
       ``apb_clk`` periods after the first low sample
     - by 38 ``core_clk`` cycles
     - by 42 ``core_clk`` cycles
   * - the core takes a read 3 ``apb_clk`` cycles before ``apb_pready``
       rises (Idle bit)
     - the core takes the access at the third ``core_clk`` edge after the
       request's ``apb_clk`` edge, and its acknowledge must be in place for
       the next ``apb_clk`` edge, so 4 ``core_clk`` periods must fit in one
       ``apb_clk`` period
     - 4.4 ns of 10 ns
     - 4.0 ns of 10 ns

The other figures of this specification are the same at both grades. The
bound on an APB access in Latency and throughput counts ``apb_clk`` cycles,
and the BIST hold and run and every other latency count ``core_clk`` cycles
alone.

Figures measured at the ports
=============================

The testbench prints these figures, and the Thrasher-DPC plan gives their
goals.

* ``poll_latency`` is the largest number of cycles from the acceptance of a
  poll (cycle 0) to the cycle of its response, over the run.
* ``inv_latency`` is the first poll acceptance cycle, counted from the
  invalidate's acceptance, from which no poll returns a matched entry. For each
  invalidate it is 1 plus the largest d such that a poll accepted in cycle d
  returned an entry that the invalidate matched, and at least 1, because a poll
  accepted in the invalidate's own cycle may return such an entry. The figure
  is the largest value over the run, and it is 1 when the block keeps this
  specification.
* ``sustained_fill_rate`` and ``sustained_response_rate`` are fills accepted
  and responses given per cycle, both lanes together, over a stretch in which
  both lanes address different partitions every cycle.
* ``rollback_rate`` is rollback words per cycle from the first to the last
  word of a drain of 32 or more entries spread over several partitions, while
  polls go on on both lanes to other partitions and rollback credits return at
  once.

Integration notes
=================

The top holds eight copies of the partition ``dpc_part``, ``u_part0`` to
``u_part7``. Partition k owns consumer ports 8k to 8k+7 and scan chains 4k to
4k+3 of the top. Every partition input is registered at the partition's
boundary except ``rst_n`` (registered once inside, then fanned out), the scan
ports, ``bist_mode``, which is static in each mode, and ``rb_accept``. Every
output comes from a register except ``rb_valid`` and ``rb_data``.

The rollback link changed at release 1.2. The merge node reads the head of
the partition's 4-word rollback FIFO on ``rb_data`` while ``rb_valid`` is high
and raises ``rb_accept`` in the cycle that it takes the word, so ``rb_accept``
reaches the FIFO's pointers in the same cycle. ``rb_done`` rises in the cycle
after the last word is accepted. Until release 1.1 the partition sent a word
from an output register with one of 4 link credits and took the credits back
on ``rb_credit``.

The partition is hardened once, with a die of 111.456 x 57.24 um, two
``fakeregfile_128x64`` SRAMs and its supply pins on M6, and placed eight times
in R0 at a pitch of 62.64 um (Thrasher-DPC plan, section Floorplan). Its four
chains hold 985 or 986 flops each (run 31 in the run table). The top's chain
32 holds 3,541 flops and chain 33 holds 86 (run 38).

.. list-table:: Ports of ``dpc_part``
   :header-rows: 1
   :widths: 20 8 10 10 52

   * - port
     - dir
     - width
     - side
     - description
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock
   * - ``rst_n``
     - in
     - 1
     - south
     - second stage of the core reset pipeline
   * - ``cfg_port_en``
     - in
     - 8
     - west
     - enables of the partition's ports
   * - ``cfg_wmark``
     - in
     - 32
     - west
     - watermark of port p at [4p+3:4p]
   * - ``fill_valid``
     - in
     - 1
     - west
     - fill from the tap of the fill distributor
   * - ``fill_port``
     - in
     - 3
     - west
     - partition port of the fill
   * - ``fill_tag``
     - in
     - 30
     - west
     - tag. The priority bits are not stored
   * - ``fill_data``
     - in
     - 128
     - west
     - descriptor
   * - ``fill_epoch``
     - in
     - 1
     - west
     - invalidate epoch stamped at the pins
   * - ``fill_credit``
     - out
     - 8
     - west
     - one cycle high per credit, bit p for partition port p
   * - ``inv_valid``
     - in
     - 1
     - west
     - invalidate broadcast
   * - ``inv_flow``
     - in
     - 11
     - west
     - flow to match
   * - ``inv_queue``
     - in
     - 6
     - west
     - queue to match
   * - ``inv_prio``
     - in
     - 3
     - west
     - new priority for the rollback words
   * - ``inv_epoch``
     - in
     - 1
     - west
     - epoch after this invalidate
   * - ``rb_valid``
     - out
     - 1
     - west
     - the rollback FIFO holds a word, shown on ``rb_data``
   * - ``rb_data``
     - out
     - 158
     - west
     - the oldest rollback word, the FIFO's head, valid with ``rb_valid``
   * - ``rb_done``
     - out
     - 1
     - west
     - the partition will send no more words for the current invalidate
   * - ``rb_accept``
     - in
     - 1
     - west
     - the merge node takes the word on ``rb_data`` in this cycle. High only
       with ``rb_valid``
   * - ``idle``
     - out
     - 1
     - west
     - nothing staged or draining, no fill, read or rollback word inside
   * - ``poll_valid``
     - in
     - 1
     - east
     - poll issued by the router
   * - ``poll_port``
     - in
     - 3
     - east
     - partition port polled
   * - ``poll_lane``
     - in
     - 1
     - east
     - response lane reserved by the router
   * - ``rb_req``
     - out
     - 1
     - east
     - a rollback read is waiting for the read port
   * - ``rsp_valid``
     - out
     - 1
     - east
     - response
   * - ``rsp_lane``
     - out
     - 1
     - east
     - response lane
   * - ``rsp_empty``
     - out
     - 1
     - east
     - response without an entry
   * - ``rsp_port``
     - out
     - 3
     - east
     - partition port of the response
   * - ``rsp_data``
     - out
     - 128
     - east
     - descriptor, 0 when empty
   * - ``bist_mode``
     - in
     - 1
     - south
     - 1 through a BIST run. Static, 0 in ``func`` and 1 in ``bist``
   * - ``bist_start``
     - in
     - 1
     - south
     - one-cycle start pulse
   * - ``bist_done``
     - out
     - 1
     - south
     - high from the end of the run until ``bist_mode`` falls
   * - ``bist_fail``
     - out
     - 1
     - south
     - the run found an error, valid with ``bist_done``
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - south
     - chain outputs, driven to 0 in the RTL
