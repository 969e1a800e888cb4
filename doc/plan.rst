=================
Thrasher-DPC plan
=================

Thrasher-DPC is the dequeue prefetch cache of the queue manager. It stages
128-bit descriptors for 64 consumer ports, so that a poll from the mesh stop
finds its next descriptor waiting, and it returns every staged entry of a flow
to the scheduler when an invalidate asks for it. The kit is ASAP7 and the core
clock runs at 900 MHz.

This plan is the specification of the block's structure, pipeline, floorplan
and clocking. What is seen at the ports and registers is in the Thrasher-DPC
interface specification, whose conventions (cycle 0, accepted transfers,
``ENTRIES``) this plan uses.

Design
======

The block is eight copies of one hardened partition under a top level that
distributes fills and polls, merges responses and rollback words, and holds
the APB registers.

.. list-table:: Levels
   :header-rows: 1
   :widths: 16 18 22 44

   * - level
     - module
     - instances
     - contents
   * - partition
     - ``dpc_part``
     - 8, ``u_part0`` to ``u_part7``
     - 8 consumer ports (partition k owns ports 8k to 8k+7), 2 SRAMs
       (``fakeregfile_128x64``, see Entries per port)
   * - top
     - ``thrasher_dpc``
     - 1
     - the 8 partitions and the top's own units

A partition holds ``ENTRIES`` = 10 slots per port, 80 slots in all.
Port p of the partition owns slots ``p*ENTRIES`` to ``p*ENTRIES+ENTRIES-1``.
The low descriptor half lives in SRAM "lo" and the high half in SRAM "hi",
both at the slot's address, so both SRAMs are always read and written together.

.. list-table:: Partition units
   :header-rows: 1
   :widths: 20 80

   * - module
     - function
   * - ``dpc_part``
     - instances and boundary registers
   * - ``dpc_fill``
     - fill register, slot allocation from the free mask, credit counts
   * - ``dpc_tag_array``
     - flow, queue and sequence of every slot in flops, behind one clock gate
       per slot, with its state (free, staged, draining) and the invalidate
       search
   * - ``dpc_order``
     - per port a compacting list of slots in fill order. A removal at any
       position shifts the later positions down, so a freed slot can be reused
       at once. First staged and first draining lookups
   * - ``dpc_rb_pick``
     - the rollback pick in two register stages, the 8 ports' first draining
       slots and then a pairwise sequence compare of them
   * - ``dpc_read_port``
     - the read port shared by polls and rollback reads, its pipeline and the
       response outputs
   * - ``dpc_rb_fifo``
     - rollback FIFO of 4 words
   * - ``dpc_mbist``
     - March C- engine for both SRAMs
   * - ``dpc_sram``
     - SRAM wrapper with the BIST multiplexers, write mask held all ones

.. list-table:: Top units
   :header-rows: 1
   :widths: 20 14 66

   * - module
     - place
     - function
   * - ``dpc_fill_dist``
     - west strip
     - fill pin registers, one skid per lane, epoch stamp, lane buses and a
       tap beside each partition
   * - ``dpc_inv_bcast``
     - west strip
     - invalidate pin register, ``inv_ready``, epoch and the minimum busy time
   * - ``dpc_rb_merge``, ``dpc_rb_node``
     - west strip
     - two-input merge nodes beside the partitions, a final node at mid-height,
       the rollback pin register and its credit counter
   * - ``dpc_credit_col``
     - west strip
     - ``fill_credit`` pin registers
   * - ``dpc_poll_router``
     - east strip
     - poll pin registers, hold registers, issue and lane choice, rollback
       read windows
   * - ``dpc_rsp_merge``
     - east strip
     - per-lane merge of the partitions' responses and the response pin
       registers
   * - ``dpc_apb_regs``, ``dpc_core_regs``
     - south strip
     - APB side and core side of the register file, with their crossing
   * - ``dpc_bist_ctrl``
     - south strip
     - BIST start, hold, check, refusal and status
   * - ``dpc_reset``
     - south strip
     - core reset pipeline

SRAMs, clock gates and synchronizers sit behind the wrappers ``dpc_sram``,
``dpc_clock_gate`` (around ``ICGx1_ASAP7_75t_L``) and ``dpc_sync``. No other
kit cell is instantiated in the RTL.

Pipeline
========

We count edges as the interface specification counts cycles. E1 is the edge
that accepts a transfer at the top's pins, and En is the edge that ends cycle
n-1. A register "at En" loads at that edge and holds its value in cycle n. A
strip run is wire and repeaters inside one cycle, never a register stage.

Poll
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - E1
     - pin registers of both lanes (east strip, mid-height)
   * - cycle 1
     - the router issues the poll to its partition, or keeps it in the lane's
       hold register. A poll that waits w cycles issues in cycle 1+w, and
       every later step moves by w
   * - E2
     - partition poll register {valid, port, lane}
   * - cycle 2
     - slot select, the first staged slot in the port's order list
   * - E3
     - SRAM samples address and read enable. The slot is freed and leaves the
       order list. Pipeline register {valid, lane, port, empty}
   * - E4
     - read-data register (2 x 64 bits) at the SRAM pins, which drives the
       partition's response outputs
   * - cycle 4
     - east strip run, per-lane merge, partition index added to the port
   * - E5
     - response pin registers, response in cycle 5

The router issues at most one poll per partition and two in all per cycle, and
gives each issued poll a response lane (the older of the cycle lane 0). An
issued poll is never delayed, so the merge needs no storage and two responses
never meet on one lane.

A poll waits in the router for a lane conflict or a rollback read window. The
poll ready is one register, computed at the edge that loads the pin registers.
It only guarantees that the polls accepted in the previous cycle issue at once,
so polls accepted while it is high can still wait. The worst case has both lanes
polling partition k in cycle 0 while k's rollback read has already waited
(``rb_waited``):

* cycle 1: lane 0 is blocked by ``rb_waited``, and lane 1 waits behind it.
* cycle 2: lane 0 issues. Lane 1 is blocked by lane 0, and because k still
  requests the port, ``rb_waited`` is set again.
* cycle 3: lane 1 is blocked by ``rb_waited``.
* cycle 4: lane 1 issues.

No poll is accepted while the hold registers are occupied, so nothing can
delay lane 1 further, and a poll waits at most 3 cycles. The latency is
5 + 3 = 8 cycles, which meets the specification's limit of 8 with no margin.
The testbench printed ``poll_latency`` 8 in ``+test=apb``. A longer path
anywhere in the poll pipeline breaks the limit.

Invalidate
----------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - E1
     - pin register (west strip). The epoch bit toggles, so fills accepted
       at E1 or earlier carry the old epoch. ``inv_ready`` falls for cycle 1
   * - E2
     - partition invalidate register. It holds the key and the new epoch for
       the whole drain
   * - cycle 2
     - search of all 80 slots for flow and queue
   * - E3
     - every matching staged slot becomes draining, except a slot that a poll
       takes at the same edge. ``rb_done`` falls
   * - E3 to E5
     - an old-epoch fill that writes its tag at or after E3 is compared with
       the held key and written as draining when it matches
   * - E4 on
     - fills accepted in cycle 1 or later write their tags, staged
   * - E5
     - the drain lag (``DRAIN_LAG``, 3 edges after E2) ends, and the last
       old-epoch fill has been written
   * - E6
     - pick head registers, the first and second draining slots of each
       port, from the tag state after E5
   * - E7
     - pick register, the first pick. The first rollback read takes the
       read port in cycle 7 or later, and the SRAM samples it at E8 or later
   * - drain complete
     - the partition clears its held invalidate and raises ``rb_done`` at
       the same edge
   * - cycle 12 on
     - the top reads the merge's finished flag and raises ``inv_ready``
       once it is set

A poll accepted in cycle d has its slot select in cycle d+2 or later. For d
of 1 or more that is cycle 3 or later, after the state change at E3. So the
invalidate is effective for polls from cycle 1, against the specification's 4
cycles. A poll accepted in cycle 0 counts as older, even when it waits in the
router past E3.

A fill accepted in cycle 1 or later carries the new epoch and writes its tag at
E4 at the earliest, after the state change. The search compares only flow and
queue, so it is this order that keeps newer fills out of the rollback. The
epoch decides whether a fill written during the drain is compared with the
held key at all, and a new-epoch fill never is.

The pick is computed from the tag state after E5, the edge at which the last
older fill can write its tag. The pipeline model found the case that a shorter
lag misses. The lane 1 fill of the invalidate's cycle waits in a skid behind
two older fills for the same partition and is written as draining at E5. A pick
loaded at E5 uses the tags from before that edge, so it can send a younger
entry of another port first, because the interface rule orders a flow's fills
only per port. The pick registers in two stages, so the first pick loads at E7.

The top first reads the merge's finished flag in cycle 12 (``MIN_BUSY`` in
``dpc_inv_bcast``) and raises ``inv_ready`` at the edge after the flag is seen.
A partition's ``rb_done`` falls at E3 and passes up to 4 node registers (from
partitions 0, 1, 6 and 7 to the final node, whose register drives the pins) by
E7. Before then the flag could still be the previous invalidate's, and reading
it from cycle 12 leaves a margin of 5 cycles. The pipeline model showed the
fault that this prevents. With the flag trusted one cycle after acceptance, a
second invalidate reached a partition that still held the first. When nothing
matches, every partition raises ``rb_done`` at E6 and the flag is set again by
cycle 10, so ``inv_ready`` returns in cycle 13.

Fill
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - step
   * - E1
     - pin registers of both lanes (west strip, at the merge height), each
       stamped with the epoch
   * - cycle 1
     - distributor. Skid entries and E1 entries are served oldest first, lane
       0 before lane 1 at equal age. A fill goes to its partition unless an
       older one took that partition this cycle, and otherwise waits in its
       own lane's skid
   * - E2
     - partition fill register (E3 from a skid, E4 at worst)
   * - cycle 2
     - slot allocate, the lowest free slot of the port
   * - E3
     - SRAM write, tag entry, order list append, state staged (or draining
       for a matching old-epoch fill). E5 at worst

Both fill readies are one register, high only when both skids are empty. When
the readies are registered high, at most one skid can fill at the next edge,
because the oldest candidate always gets its partition. The skids are empty
again at most three edges after the first one fills. This bounds the conflict
stall at 3 cycles and needs one skid entry per lane.

A poll accepted in cycle c' that waits w cycles in the router selects its slot
in cycle c'+2+w, and a fill accepted in cycle c writes its tag at E3, or at E5
at worst from the skids. A poll accepted in cycle c+3 selects in cycle c+5 or
later, after the worst write, so it always sees the fill. With the longest wait
of 3 cycles, a poll accepted in cycle c-2 selects in cycle c+3, just after the
earliest write, and a poll accepted in cycle c-3 or earlier selects by cycle
c+2, before it. This gives the visibility window of the interface
specification.

Rollback
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - step
     - contents
   * - pick
     - per port the first and second draining slots of its order list (in
       sequence order within the port) in head registers, then an 8-way
       pairwise compare modulo 1024, the smallest registered as the pick. The
       compare takes a port's second slot when its first is being read
   * - read
     - in a cycle with no poll at the partition's poll register. The slot is
       freed and leaves the order list, and its tag goes along
   * - FIFO
     - read data into the rollback FIFO (4 words). Reads issue only while FIFO
       count plus reads in flight is below 4
   * - partition output
     - ``rb_valid`` and ``rb_data`` show the FIFO's head, taken by the merge
       node with ``rb_accept`` in the same cycle
   * - merge
     - a node beside each partition, chains 0 to 3 and 7 to 4 into a final
       node at mid-height. A node forwards the smaller sequence when both
       inputs have a head, or the only head when the other input is finished.
       Equal sequences go lower chain first. A node reads its inputs'
       registers in place and keeps a main and a skid register (Rollback
       merge)
   * - pins
     - rollback pin register with the rollback credit counter

The partition raises ``rb_req`` when it has a pick and FIFO room. If a poll was
issued to the partition in the cycle before, the router leaves the next cycle
free of polls to it, so under continuous polls a partition still reads every
second cycle. The merge and the pin register pass one word a cycle.

Credits, configuration and reset
--------------------------------

* A slot freed at E3 lowers the port's count for cycle 3. The credit decision
  in cycle 3 loads the partition's credit register at E4 and the pin register
  at E5, so the credit appears at the pins in the response's cycle at the
  earliest.
* Port enables and watermarks go from the core register file in the south
  strip to each partition's boundary register. They arrive within a few cycles
  of the write, long before the crossing can raise ``apb_pready`` (at least one
  ``apb_clk`` period, 9 ``core_clk`` cycles, after the core performs it).
* ``core_rst_n`` is registered at the pin, once in the south strip and once
  inside each partition, and the top's own logic gets a reset delayed by the
  same three stages. Every core flop therefore enters and leaves reset in one
  cycle.

Clocks, modes and resets
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 40 44

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.111 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - everything but the APB side
   * - ``apb_clk``
     - 10 ns in every mode, asynchronous to ``core_clk``
     - APB interface and its side of the crossings

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Setup is
timed at SS (0.63 V, 100 C), hold at SS and FF, with 5% on-chip variation
early and late on cells and nets. The SRAM has a typical view only, so its
timing gets a further 10% derate.

.. list-table:: Modes
   :header-rows: 1
   :widths: 14 14 18 54

   * - mode
     - ``scan_en``
     - ``bist_mode``
     - use
   * - ``func``
     - 0
     - 0 (case analysis)
     - operation
   * - ``bist``
     - 0
     - 1 (case analysis)
     - memory BIST at speed on ``core_clk``
   * - ``shift``
     - 1
     - not set
     - scan shift, both clocks at 10 ns

Crossings:

* APB accesses use a four-phase request and acknowledge. The APB side holds
  the request, address, write data and direction in ``apb_clk`` flops. The
  request reaches ``core_clk`` through ``dpc_sync`` (2 stages), the core
  performs the access in one cycle, holds read data and error, and raises the
  acknowledge, which reaches ``apb_clk`` through ``dpc_sync``.
* The held words cross with a maximum delay of one ``core_clk`` period, data
  path only. The reason is that each side samples them only after a flag that
  crossed two synchronizer stages, so one period leaves at least a full
  period of margin. No path between the clocks is declared false.
* The core reset (after its pipeline) is synchronized into ``apb_clk``, and
  the APB reset into ``core_clk``, each by ``dpc_sync``. The APB side of the
  crossing is reset by either its own reset or the synchronized core reset,
  and the core side by either the core reset or the synchronized APB reset.
  The held words are in neither reset, so that a reset on one side cannot
  change a word that the other side may still take: the core's reply loads
  only when the core takes an access or the BIST control replies. The
  registers are reset by the core reset only.

The interface specification (section Resets) gives what each reset alone
does and both minimum lengths with their derivation. Resets are synchronous,
every control flop is reset, and wide data registers (descriptors and tag
payloads) are not.

Size
====

The requirements give about 190,000 placed cells for the block, 22,000 for
each partition and 16,000 of the top's own. Our first estimate, from the
registers that the pipeline needs, agreed with them for the partition. For the
top's own logic it gave about 30,000 cells, because the 4-word FIFOs of the
rollback merge hold about 10,000 flops. The first synthesis at 8 entries
gave a partition of 14,841 cells, well under our estimate, and a top of 23,744
cells of its own (run 1 in the run table and its record).

.. list-table:: Partition registers at 10 entries
   :header-rows: 1
   :widths: 60 20

   * - group
     - flops
   * - boundary inputs (configuration 40, fill 160, invalidate 22, poll 5,
       others 3)
     - 230
   * - tag array, 80 x 27 payload bits and 80 x 2 state bits
     - 2,320
   * - order lists, 8 x 10 x 4 bits and 8 counts of 4 bits
     - 352
   * - credit counts and credit outputs
     - 40
   * - rollback pick, tag stages, FIFO (4 x 158) and output register
     - about 900
   * - read port pipeline and read-data register
     - about 140
   * - BIST engine, drain state, idle
     - about 25
   * - total
     - about 4,000

Synthesis at 10 entries gave 4,106 flops (run 5), and the routed partition
had 4,108 on its scan chains (run 7). Without the rollback output register
(Rollback merge) it has 3,943 (run 39).

.. list-table:: Top registers
   :header-rows: 1
   :widths: 60 20

   * - group
     - flops
   * - fill pin registers and skids, 4 x 163
     - 650
   * - rollback merge until release 1.1, 16 node FIFOs of 4 x 158, 9 node
       outputs, pin register and credit counters (14 FIFOs were built, 10,104
       flops)
     - 11,770
   * - rollback merge from release 1.2, 6 main and 6 skid registers of 158,
       the pin register, done flags and the credit counter (Rollback merge)
     - 2,080
   * - response pin registers
     - 272
   * - APB side and core register file (64 enables, 64 x 4 watermark bits)
     - 445
   * - ``fill_credit`` pin registers, invalidate, router, BIST control, reset
       and synchronizers
     - 175
   * - total, first estimate
     - about 13,300
   * - built (run 8), ``core_clk`` chain and ``apb_clk`` chain
     - 11,565 and 86
   * - built from release 1.2 (run 38)
     - 3,541 and 86

The top's registers do not depend on ``ENTRIES``.

.. list-table:: Cells as built at 10 entries
   :header-rows: 1
   :widths: 22 14 16 16 16 16

   * - level
     - flops
     - synthesized
     - placed
     - routed
     - macros
   * - ``dpc_part``, release 1.1
     - 4,108
     - 17,793 (run 5)
     - 19,371 (run 7)
     - 22,073 (run 7)
     - 2
   * - ``thrasher_dpc`` own, release 1.1
     - 11,651
     - 24,873 (run 5)
     - 31,979 (run 10)
     - 37,825 (run 29)
     - none
   * - block, release 1.1
     - 44,515
     - 167,217
     - 186,947
     - 214,409
     - 16
   * - ``dpc_part``, release 1.2
     - 3,943
     - 17,512
     - 18,987
     - 21,316 (run 39)
     - 2
   * - ``thrasher_dpc`` own, release 1.2
     - 3,627
     - 13,205
     - 19,285
     - 21,826 (run 38)
     - none
   * - block, release 1.2
     - 35,171
     - 153,301
     - 171,181
     - 192,354
     - 16
   * - ``dpc_part``, release 1.3, spares apart
     - 3,943 + 32
     - 17,512
     - 18,963
     - 21,723 + 320 (run 48)
     - 2
   * - ``thrasher_dpc`` own, release 1.3, spares apart
     - 3,627 + 44
     - 13,212
     - 19,247
     - 20,572 + 440 (run 53)
     - none
   * - block, release 1.3, spares apart
     - 35,171 + 300
     - 153,308
     - 170,951
     - 194,356 + 3,000
     - 16

Cells exclude taps, fill and macros. After routing the partition is about
22,000 cells, as the requirements give. Until release 1.1 the top's own logic
was about 25,000 cells at synthesis and grew in layout, to 31,979 placed and
37,825 routed, mostly hold buffers. With the sized merge (release 1.2) it is
13,205 synthesized and 21,826 routed, 2,641 of them hold delay cells, and the
routed block is 192,354 cells against the requirements' 190,000. The 16,000
of the requirements is not reached: the remaining excess is the hold cells at
the top's ports and the fill, response and credit logic, which this release
did not change (Timing as built). Until run 8 the router also added about 9,200 buffers
against crosstalk on the nets over the partitions, which no limit asks for,
and run 10 turned that off. The placed block, 186,947 cells, is the nearest of
the trial sizes to the requirements' 190,000. After routing it is 215,352.
At release 1.3 the block has 194,356 routed cells and 3,000 spare cells: the
partition carries 407 more cells than at release 1.2, most of them hold
buffers from a repair that keeps the setup margin, and the top 1,254 fewer,
after the pruning of its delay cells (Hold cells). Nothing was added or cut to
reach a size.

Rollback merge
--------------

The merge carries the rollback words of all eight partitions to the pins in
sequence order, one word a cycle. Until release 1.1 it was a chain of seven
two-input nodes with two credited input FIFOs of four words each and an
output register (14 FIFOs, 8,848 flops, and 10,104 flops in all in the routed
top of run 29). A word was stored in its partition's FIFO and output register
and then again in a FIFO and an output register at every node it passed, up
to eight more times for partition 0. We sized the merge again from the round
trip of each link.

.. list-table:: Round trip of each link in release 1.1
   :header-rows: 1
   :widths: 24 44 16 16

   * - link
     - from a send to the credit's next use
     - storage for 1 word a cycle
     - held
   * - partition to its node
     - pop at t, output register at t+1, node FIFO head at t+2 and popped,
       node credit register at t+3, partition credit register at t+4, next
       pop at t+5
     - 5 words
     - 4 (0.8 a cycle)
   * - node to node
     - send at t, output register at t+1, FIFO head at t+2 and popped, credit
       register at t+3, next send at t+4
     - 4 words
     - 4
   * - final node to the pins
     - send at t, ``rb_valid`` at t+1, ``rb_credit`` at t+1 at the earliest,
       credit register at t+2, next send at t+3
     - 3 words and the scheduler's delay
     - 8 credits

So the node FIFOs held exactly the round trip between nodes, and a partition
could send only 0.8 words a cycle. Every stored word beyond the first is a
copy that only covers the credit loop. The storage that order needs is one
word per input, the head that the compare reads, and that word already sits
in the stage before the node.

We weighed these structures. Cells are from trial synthesis of the merge
alone (``make synth-merge``, and ``MERGE_COMMIT=2bec69a`` for release 1.1)
where the row says so, else counted from the flops at release 1.1's 1.8 cells a
flop. The west strip's densest cut crosses about 840 wires, of which each
chain adds 161 at every height.

.. list-table:: Candidate merges
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - structure
     - flops
     - cells
     - longest link, loop
     - rollback wires at the merge height
   * - release 1.1: credited 4-word FIFOs at every node input
     - 10,104
     - 18,628 (trial)
     - 62.6 um, credit loop of 4 cycles
     - 161 from each side
   * - FIFOs sized by the round trip, with the head bypassed in its arrival
       cycle (5 words at partition inputs, 3 between nodes)
     - about 10,270
     - about 18,500
     - 62.6 um
     - 161 from each side
   * - skid pairs between nodes, credited 4-word FIFOs kept at the
       partition inputs
     - about 7,110
     - about 12,800
     - 62.6 um, ready loop of one cycle
     - 161 from each side
   * - node takes the head of the partition's FIFO (boundary change), skid
       pairs between nodes
     - 2,080
     - 6,214 (trial)
     - 62.6 um, accept loop of one cycle into the partition
     - 161 from each side
   * - the same registers as a tree (4 leaves, 2 middle nodes, final)
     - 2,080
     - about 6,200
     - about 125 um from a middle node to the final node, accept loop over
       it
     - 161 from each side
   * - one 8-way compare at the pins on the partitions' output registers
     - about 170
     - not tried
     - 250 um each way, 8-way compare inside the loop
     - 644 from each side

FIFOs sized by the round trip gain nothing, since the node FIFOs already
equal it and the partition inputs would need a fifth word. Skid pairs remove
the copies between nodes but leave 5,056 flops at the partition inputs, which
the partitions' own FIFOs duplicate. The tree has the same registers as the
chain with one hop less, but its middle nodes sit two partition pitches from
the final node, so the accept loop crosses twice the wire. The 8-way compare
stores nothing, but it puts four times the rollback wires through the strip's
densest cut at the merge height and a 250 um loop with three compare levels
into one cycle.

We chose the chain whose nodes take the head of the partition's FIFO, with a
skid pair at each inner node:

* The partition shows the head of its 4-word rollback FIFO on ``rb_data``,
  with ``rb_valid`` high while the FIFO holds a word, and the node raises
  ``rb_accept`` in the cycle that it takes the word. The partition's output
  register is gone (158 flops in each partition), so a word is stored once in
  its partition. A partition can now give one word a cycle (0.8 before). Its
  ``rb_done`` rises in the cycle after the last word is accepted.
* A node compares its two inputs' registers and accepts the older word while
  its skid register is empty. The word goes into the node's main register,
  which the next node reads, or into the skid register when the main register
  is full and not accepted. The ready that a node sees is thus a register, so
  no accept path runs through more than one node.
* The final node drives the rollback pins as before: the pin register, the
  credit register at the pins and the 8 rollback credits.
* An input is finished when its done flag is high and its register is empty.
  Each node registers its done flag from both inputs finished, one cycle after
  its last word, as a partition does. ``drained`` therefore rises in the cycle
  after the last word on ``rb_data``, and ``inv_ready`` keeps its timing.

The accept loop starts at the FIFO's read pointer, whose read multiplexer
keeps 300 ps to the pins as the response does, runs through the node's 10-bit
order compare and ends at the pointer and count, with 200 ps inside the
partition, which leaves the top 576 ps. The read multiplexer missed a
200 ps share by 50 ps in the partition's layout. An output register loaded on
``rb_accept`` was tried first: its 158 enables put the accept's buffer tree
into the partition's 200 ps, which the layout missed by 4.7 ps, and by 42 ps
with a clock gate in their place.

Rollback still passes one word a cycle at the pins, in
sequence order across partitions, with the pins' protocol, width and 445 ps
budget unchanged. The virus's rollback rate over its window rose from 0.858
to 0.875 words a cycle in the simulator, because a word no longer waits in a
FIFO stage at each node and each partition can give a word a cycle.

Entries per port
----------------

Entries per port is 10. We set it from trial synthesis of the partition at 8,
9 and 10 entries from one RTL revision (run 5), to bring the placed block
nearest 190,000 cells. Placement at 8 entries (runs 2 and 4) had grown the
partition by 8% and the top by 30%, and the placed totals below apply those
ratios to the synthesized counts.

.. list-table:: Trial synthesis (run 5)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ENTRIES``
     - ``dpc_part`` cells
     - ``thrasher_dpc`` own cells
     - block cells, placed estimate
     - run
   * - 8
     - 14,751
     - 24,947
     - about 159,000
     - 5
   * - 9
     - 16,090
     - 24,852
     - about 170,000
     - 5
   * - 10
     - 17,793
     - 24,873
     - about 186,000
     - 5

At 10 entries a partition has 80 slots, which no longer fit 64 words, so the
SRAM is ``fakeregfile_128x64`` (8.36 x 33.6 um, 7 address bits), of which 80
words are used. The partition outline was derived again for it (see
Floorplan). The measured placed total at 10 entries is 186,906 cells (runs 7
and 8).

Floorplan
=========

The sizes here are as built at 10 entries. The partition outline is derived
from the synthesized area in the partition's floorplan stage (run 7), and the
top's from the outline and the strips (run 8).

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - item
     - value
     - derivation
   * - cells
     - 2,632.7 um2
     - the synthesized netlist, including 80 ``ICGx1`` clock gates (one per
       slot). 2,673.3 um2 until release 1.1, before the rollback output
       register left (Rollback merge)
   * - SRAMs
     - 561.8 um2
     - 2 x 8.36 x 33.6 um (``fakeregfile_128x64``)
   * - spares
     - 38.3 um2
     - 32 groups of 1.197 um2 (Spare cells), from release 1.3
   * - core
     - 110.592 x 55.08 um
     - (2,632.7 + 38.3 + 561.8) / 0.53 at about 2:1, counting macros as the
       placer does, rounded to 2,048 sites of 0.054 um and 204 rows of
       0.27 um. Starting utilization 53.1% (109.296 um wide at release 1.2,
       without spares)
   * - die
     - 112.752 x 57.24 um
     - core and a 1.08 um margin on each side (111.456 um wide at release
       1.2, 113.184 um until release 1.1)

The SRAMs have every signal pin on one edge, on M4 (the west edge in R0), and
supply straps across their width on M4. We place them side by side so that
both pin edges face a shared channel: ``u_sram_hi`` mirrored (MY) with its
lower left corner at (54.0, 10.8) um and ``u_sram_lo`` in R0 at
(77.344, 10.8) um. The channel is set at 14.904 um between the pin edges and
is 14.984 um as placed, after both SRAMs are snapped to the 0.432 um grid. The
pair is centred in height and its middle lies at 62% of the core width, with a
halo of 2.16 um at the sides and 1.08 um above and below. The channel holds
the address and write-data drivers with their BIST multiplexers and hold
buffers, and the read-data register.

The east SRAM lies 0.016 um off the 0.432 um grid, so that its pins stand off
the M5 tracks as the mirrored west one's do. On the grid the router dropped a
via onto every pin and broke M4 spacing to the SRAM's supply straps (run 6).
The cause and the fix are in the run records (Runs, section Partition at ten
entries).

* West of the SRAMs are the fill register, tag array and search, order lists,
  credit logic, rollback pick and FIFO, next to the west pins.
* East of them are the poll register, the read port control and the response
  output path.
* M5 and M6 pass over the SRAMs, which block M1 to M4 only.

Pins by side follow the port table in the interface specification (section
Integration notes). The west edge carries 395 pins on M4, about 20% of its
tracks. The east edge carries 140 on M4, and the south edge 15 on M5 with the
clock.

Top
---

The partitions stand in one column, all in R0, so each has its west edge on the
scheduler side and its east edge on the mesh-stop side. M8 is power over the
partitions, so fill, invalidate, credit and rollback traffic runs vertically in
a west strip and poll and response traffic in an east strip, with M7 over the
partitions for overflow.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - item
     - value
     - derivation
   * - partition pitch
     - 62.64 um
     - partition height 57.24 um and one channel. The M8 straps are laid out
       from each partition's origin, so their pattern repeats once per pitch
       (see Power)
   * - channel
     - 5.4 um
     - 62.64 - 57.24, within the specification's 10 um
   * - west strip
     - 19.008 um
     - fill, invalidate, rollback and credit logic. Set by its densest cut
       rather than its cells (see below); 25.92 um until release 1.1
   * - east strip
     - 15.12 um
     - poll and response logic; the rest of the die's width on the 1.728 um
       grid over its 15 um minimum (16.416 um at release 1.2)
   * - south strip
     - 21.6 um
     - APB, register file, BIST control, reset pipeline, scan ports
   * - north band
     - 52.92 um
     - the 50 x 50 um fuse-bank keep-out from (96.88, 520.24) to
       (146.88, 570.24) um at the northeast corner (no cells, no M1 to M7
       routing, no bumps), top logic and repeaters west of it. The keep-out
       starts 2.92 um above partition 7
   * - die
     - 146.88 x 570.24 um
     - width 19.008 + 112.752 + 15.12, height 21.6 + 7 x 62.64 + 57.24 +
       52.92, 83,757 um2 (88,684 um2 at release 1.1)

Partition k (``u_partK``) sits in R0 at x = 19.008 um and
y = 21.6 + 62.64k um. The merge height, the middle of the column, is
269.46 um. The strips end at the north band, so the east strip never enters
the keep-out.

The west strip is the top's densest region.

* It holds most of the top's cells, and the east strip little more than the
  response buses. Until release 1.1 the rollback merge alone had about 10,000
  flops there, and a trial route with the first estimate's 20 um strips
  overflowed, so the strip was 25.92 um wide (Runs, section Top placement at 8
  entries).
* With the sized merge the strip's cells take 2,177 um2 at placement (run
  32), 6.9 um of width over the die's height at the placement density of
  0.55. The wires decide instead. The vertical layers M3, M5 and M7 give about
  64 tracks per um before the straps, so 19.008 um gives about 1,220 tracks, of
  which the densest cut takes 69%. At 17.28 um (76%) global routing left the
  strip's tightest gcells 134% full and detailed routing had not converged
  after 15 minutes (run 34). At 19.008 um the tightest area stays at the east
  strip's pins (119%, against 117% at 25.92 um), and the routed top has no
  router marker (runs 32, 33 and 38).
* Its densest horizontal cut, just above partition 0, crosses about 840
  wires: both fill lanes (326), the rollback chain (161), the configuration of
  partitions 1 to 7 (280), and invalidate, credit, reset and BIST wires.
* The east strip carries about 330 wires at its densest cut (2 lanes of 136
  response bits, polls and ``rb_req``) and few cells.

Top pins sit on their interface's edge, centred at the merge height, so the
longest strip run is from the middle of the column to partition 0 or 7, about
250 um. The west edge has 578 pins, the east edge 288 and the south edge about
155.

Spare cells
-----------

From release 1.3 both levels carry spare cells, so that a fix after the base
layers are frozen can be made in metal alone. The partition's spares serve all
eight copies, so one partition fix is one metal change of the partition.

We expect late fixes of these kinds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit
     - typical late fix and the cells it needs
   * - fill distributor, lane skids
     - a hold or clear condition on a skid register: a flop or an AO22 as a
       hold multiplexer, a NAND2 or NOR2 in the load enable
   * - invalidate broadcast, rollback merge
     - a changed done or busy condition: an AOI21 or NAND2 term, an inverter
       for a polarity, a flop to delay a flag by one cycle
   * - poll router, response merge
     - an extra term in a ready or a lane select: NAND2, NOR2, AO22
   * - credit column, core and APB registers
     - a register bit with its enable (a flop and an AO22), a changed reset
       value (an inverter pair round the flop)
   * - partition fill, tag array and compare
     - an extra term in the match (an XNOR2 and a NAND2 or AOI21), a changed
       state update (AO22, flop)
   * - partition staging control, order lists, read port
     - a changed valid or select: NAND2, NOR2, AOI21, AO22, an inverter
   * - partition rollback FIFO and pick
     - a changed pop or last condition: NAND2, AOI21, a flop for a flag

One group covers one such fix.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 40 15 45

   * - master
     - count
     - use
   * - ``SDFHx1_ASAP7_75t_L``
     - 1
     - register bit; a scan flop, so a fix can put it on a chain
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - 2-to-1 select, or a hold multiplexer in front of the flop
   * - ``AOI21x1_ASAP7_75t_L``
     - 1
     - and-or term
   * - ``XNOR2x2_ASAP7_75t_L``
     - 1
     - one bit of a compare
   * - ``NAND2x1_ASAP7_75t_L``
     - 2
     - extra terms in a ready, enable or clear
   * - ``NOR2x1_ASAP7_75t_L``
     - 1
     - extra term
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, or an inverter pair
   * - ``TIELOx1_ASAP7_75t_L``
     - 1
     - holds every input of the group low
   * - group
     - 10 cells
     - 1.197 um2

Spares are named ``spare_g<N>_<role>`` (for example ``spare_g7_flop``), so
that every check and script can tell them from the design's cells.

* Partition: 32 groups on an 8 x 4 grid over the core, one in the middle of
  each grid cell. A point that falls on an SRAM or its halo moves sideways
  out of it, into the channel between the SRAMs or the logic beside them. The
  grid cells are about 13.8 um on a side, so every register lies within about
  14 um (Manhattan) of a group. 38.3 um2, 1.45% of the synthesized cells
  and 1.13% of the routed ones (run 48).
* Top: the registers lie along the strips, so groups go where they are. From
  the globally placed registers, grid points 2.16 um apart are chosen, the one
  that covers most uncovered registers first, until every register has a
  group within 14 um. The points are chosen on the legal placement, since
  global placement still leaves registers over the partitions (run 43), and
  must leave the group room on rows, off the partitions and out of the fuse
  bank's keep-out. This puts most groups in the west strip, where the fill,
  invalidate, rollback and credit logic is: 44 groups, 52.6 um2, 1.84% of
  the top's routed cell area (run 51). Release 1.6's tops have 45 groups
  (900 MHz) and 51 (1 GHz), 53.8 and 61.0 um2.
* The plan's bound is 15 um from every register to its nearest group, at
  both levels, on the final layout. ``make spare-check`` measures it from the
  final DEFs, with the groups' contents, ties and the keep-out.

Every input of a group, the flop's clock, data, scan input and scan enable
included, is tied to the group's own ``TIELOx1``, never to a rail, so that a
fix cuts one tie wire in metal and connects its signal. Outputs are left
open. The spares are added after global placement (at the top, after the scan
chains are stitched), marked dont_touch, so that the flow's repair, resizing
and buffering neither remove nor use them, and legalized with the other cells.

* Clock. A fix that uses a spare flop connects its clock pin to the nearest
  leaf net of the clock tree (every group lies within a few um of a leaf
  buffer's net at both levels). The tree is not rebuilt, so the fix adds one
  pin to that net, and the hold and setup of the new register are checked on
  the extracted wires after the change.
* Test. Spare flops are on no scan chain, since their clock is tied. The
  spares' faults are untestable until used, and a fix that uses a flop can
  put it on a chain by cutting its scan input and scan enable ties and
  connecting them to the chain and to the scan enable net in metal. The
  project's scan, reset and floorplan checks leave spares out by name and
  count them apart.
* Sign-off. The spares are in both netlists and the layout, so the
  sign-off's lvs compares them. The rtl and equiv comparisons see cells that
  drive nothing, and structure sees their open outputs. Their power is
  leakage alone, since every input is constant.
* Room. An ECO wire needs free tracks on M2 to M5 round each group. The
  partition's groups stand on the grid whatever the congestion. Neither
  level's global route overflowed, and ``make spare-check`` reports the share
  of the tracks that the routed wires take in a 10 um window round each group:
  at most 32.7% (M4) in the partition, against 16.5% over its core, and at
  most 37.6% (M3) at the top (runs 48 and 51).

The partition's outline counts the spares. With 2,632.7 um2 of synthesized
cells, 38.3 um2 of spares and 561.8 um2 of SRAMs at 53%, the core is
110.592 x 55.08 um (starting utilization 53.1%), 1.296 um wider than at
release 1.2, and the die 112.752 x 57.24 um. The top's die stays 146.88 x
570.24 um. Its width is the west strip, the partition and the east strip's
15 um minimum, rounded up to the 1.728 um grid, and that rounding had left the
east strip 1.416 um over its minimum, so it now takes the partition's extra
width and is 15.12 um wide. Pin edges, channels, keep-out, bumps and the grid
design are unchanged.

Release 1.4 used two spares of release 1.3's top, ``spare_g6_nor2`` and
``spare_g6_ao22``, for the ``idle`` bit of ``BIST_STATUS``. Release 1.6 lays
the top out afresh, so no spare of either level is in use. Every group is
whole, and every register lies within 14.2 um of one at both grades (``make
spare-check``, run 97).

Timing budgets
==============

Top ports
---------

The top's port budgets are the specification's and are not derived here.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ports
     - external delay, max
     - min
   * - ``fill*``, ``inv*``, ``rb_*``, ``core_rst_n``
     - 445 ps in and out
     - 0
   * - ``poll*``, ``rsp*``
     - 555 ps in and out
     - 0
   * - ``apb_*``
     - 4.5 ns in and out
     - 0
   * - every port in ``shift``
     - 40% of the 10 ns period
     - 0

Every port is driven by a ``BUFx4_ASAP7_75t_L`` and loaded with 5 fF, and the
delays are relative to the mean clock arrival at the port registers.

Partition ports
---------------

Every partition input and output is one end of a register-to-register path that
crosses a strip, so each path has 1,111 - 35 = 1,076 ps. We split it between
the partition and the top. The partition's budget at its pins is the top's
share, set as the input or output delay. For the top's share we plan with
about 70 ps clock to output, 30 ps setup and 60 ps per 100 um of repeated wire
on M5 to M7 at SS, all to be confirmed by placement.

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 50

   * - ports
     - partition
     - top (delay at the pin)
     - top's use at first estimate
   * - ``cfg_*``, ``fill_*``, ``inv_*`` (registered at the west boundary),
       ``rst_n``, ``bist_start``
     - 200 ps
     - 876 ps
     - Fills use the register, the distributor (250), 250 um of strip (150)
       and the tap (40), about 510 ps. Configuration and reset run up to
       500 um from the south strip, about 370 ps
   * - ``fill_credit``, ``rb_valid``, ``rb_done``, ``idle``, ``bist_done``,
       ``bist_fail`` (from registers)
     - 200 ps
     - 876 ps
     - credits to the pin registers, about 180 ps. ``idle`` to the BIST
       control, about 380 ps
   * - ``rb_data`` (the rollback FIFO's head through its read multiplexer)
       and ``rb_accept`` (to the FIFO's pointers and count)
     - 300 ps and 200 ps
     - 776 ps and 876 ps
     - one loop of 576 ps through the node beside the partition: its order
       compare and accept, and the word into the node's register (Rollback
       merge)
   * - ``poll_valid``, ``poll_port``, ``poll_lane``
     - 200 ps
     - 876 ps
     - see ``rb_req``
   * - ``rb_req``
     - 150 ps
     - 926 ps
     - ``rb_req`` to the router (150), issue (250), back to the partition
       (150) with its tap (40). With the poll input's 200 ps and this 150 ps
       the loop has 136 ps to spare, the least of any path
   * - ``rsp_*`` (from the read-data register at the SRAM pins)
     - 300 ps
     - 776 ps
     - 250 um of strip (150), lane merge and port field (120), setup, about
       300 ps
   * - ``scan_in``, ``scan_out``, ``scan_en`` in ``shift``
     - 60%
     - 40% of 10 ns
     - as at the top

The partition's own share covers about 35 um from the SRAM channel to the east
edge for ``rsp_*`` and about 10 um from a boundary register to its pin
elsewhere. ``bist_mode`` is static in each mode and has no budget. Every min
delay is 0. The top's clock tree delivers ``core_clk`` to each partition pin
early by the partition's insertion delay, so that the port registers of both
levels share one mean arrival.

Paths inside the partition
--------------------------

* SRAM read. The macro gives 218 ps clock to data, typical only. With the 10%
  derate this is about 240 ps, and with 20 ps of wire and 30 ps of setup the
  read-data register has about 786 ps of slack. This figure, and every other
  that rests on the SRAM's timing, is an estimate.
* SRAM inputs. Address, enables and write data must arrive 50 ps before the
  SRAM clock, 55 ps with the derate. The worst is the poll slot select (order
  list lookup, first staged slot, poll and rollback multiplexer, BIST
  multiplexer), about 600 ps before hold buffers.
* Invalidate search. The key fans out to all 80 slots and each compares 17
  bits, then the state changes, about 400 ps.
* Rollback pick. The first draining slot of each port, 28 sequence compares
  modulo 1024 and the selection, about 500 ps.

Hold at the SRAM pins
---------------------

The SRAM's hold time is 50 ps at every corner, because its only view is used
for all of them, and 55 ps with the derate. At FF, with 8 ps of hold
uncertainty, 20 ps of clock skew between the launching register and the SRAM
clock pin (bounded by the tree) and 5% early derate on the data, every SRAM
input needs at least (55 + 8 + 20) / 0.95 = 87 ps of data delay. The natural
path (``SDFHx1`` clock to output about 30 ps, BIST multiplexer about 12 ps) has
about 45 ps. We therefore plan two ``HB4xp67`` hold buffers (about 30 ps each
at FF) on each of the 80 timed inputs of each SRAM (write data 64, write and
read address 14 with the 128-word SRAM's 7 address bits, two enables), about
320 cells per partition. At SS they add about 105 ps, which every SRAM input
path absorbs. The longest, the select
path, then takes about 705 ps. The write mask is tied to ones and is not
timed.

Timing as built
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 24

   * - check
     - setup at SS
     - hold at FF
     - run
   * - partition, whole sign-off
     - +16.5 ps
     - +6.6 ps
     - run 49 (+15.3 and +7.6 ps at release 1.2, +15.6 and +9.1 ps at 1.1)
   * - top, whole sign-off on the partition's timing views
     - +77.2 ps
     - +4.7 ps
     - run 53 (+51.1 and +10.1 ps, +53.1 and +9.1 ps)
   * - flat timing over both levels (``make flat-timing``)
     - +45.0 ps
     - +6.5 ps
     - run 53 (+45.9 and +4.9 ps, +27.5 and +5.1 ps)

The flat check links both levels' final netlists, each copy of the partition
with its own parasitics, in every mode at SS and FF. It takes the port budgets
from the mean clock arrival over the registers of both levels, which lies
earlier than the top's own. On run 18 it failed hold at FF by 3.6 ps on six
poll-port inputs that the top's sign-off held at +4.1 ps, and the ECO stage of
the top (``make top-eco``) put a delay cell in front of each register input
that the flat check holds under 5 ps (run 19). On the layout of release 1.2
the flat check finds no register input under 5 ps (its worst hold, +4.9 ps, is
a scan input), so the ECO list is empty (run 38). On the pruned layout of
release 1.3 the flat check listed one scan input, and the top's sign-off failed
another by 1.2 ps that the flow's extraction held at +15 ps: the sign-off's
extraction gave its capture branch 16 ps more delay. The ECO list now also takes
the register inputs under 5 ps in the top sign-off's FF hold reports, seven pins
in all (runs 50 to 53).

Every slack on a path to or from an SRAM rests on its typical-only view with
the 10% derate, so those figures are estimates.

Hold cells
----------

The top's delay cells (``HB1xp67`` to ``HB4xp67``) repair hold paths that
sign-off reads at FF, where each path's launch and capture clocks share little
of a tree of about 280 ps, so the 5% OCV on the unshared part sets most of the
need. ``make hold-cells`` classes every delay cell by the start and end of its
chain and times one path of each large class at FF and SS.

The flow repairs hold at the tree on estimated wires (10 ps margin), then on
extracted wires (5 ps), and since release 1.3 a pruning stage on the routed
database (``5_prune``) takes out every delay cell that hold does not need on
the extracted wires. The tree's repair pads paths that the extracted wires meet
without the cells, and the repair on extracted wires pads far past the ends
that miss: on the layout of run 50 it found a handful of ends under 5 ps and
added 1,533 cells, 3,051 in all.

The pruning stage works on timing alone.

* A candidate is a delay cell whose worst hold path, less the cell's own
  delay, keeps the 5 ps margin plus a 2 ps guard at both corners. The most
  surplus comes first.
* A delay cell next to a port is the port's own buffer, which hold repair had
  sized to a delay cell. It goes back to ``BUFx2`` instead of out, so that
  every switching port keeps a buffer of its own.
* Taken cells are timed at zero delay. Where a hold path through them falls
  under the target, the taken cell with the least surplus on it goes back,
  until none falls.
* The taken cells come out, the changed nets are routed again and the layout
  is extracted. An end that then misses the margin is fed back and the
  selection made again; the trial that missed is taken back, wires and all.

The zero delays keep the removed cells' output slews, so the estimate reads a
few ends better than the rerouted wires. On the release 1.2 layout (run 47)
the estimate was on average 0.8 ps pessimistic and at worst 2.9 ps optimistic,
1.7 ps near the margin, which the 2 ps guard covers. Removing a port's own
buffer changed a partition pin's hold time by 12 ps through the sharper slew,
so port buffers are swapped, not removed.

Groups follow each class's start and end in ``classes.tsv``, the same rule for
every column.

.. list-table:: Delay cells of the routed top by group of classes
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - group
     - release 1.1 (run 30)
     - release 1.2 (run 41)
     - release 1.2 pruned (run 47)
     - release 1.3 (run 54)
   * - chains ending at a merge register (data or scan input)
     - 2,972
     - 581
     - 26
     - 23
   * - input ports into registers (``fill*``, ``inv*``, ``poll*``, resets)
     - 778
     - 963
     - 720
     - 721
   * - registers to output ports (``rsp*``, ``rb_data``, ``fill_credit``)
     - 523
     - 796
     - 1
     - 0
   * - partitions' ``fill_credit`` into the credit column
     - 167
     - 174
     - 5
     - 35
   * - other, most of them lane pin registers into their skids
     - 83
     - 127
     - 55
     - 110
   * - all
     - 4,523
     - 2,641
     - 807
     - 889

The input ports keep most of their cells, two a chain, because their need is
real. An input port's budget counts from the registers' mean clock arrival,
whose early arrival the hold check launches from, while the pin register
captures at its late arrival 35 ps (FF) to 60 ps (SS) later, with no
reconvergence credit for the port's reference. Without its cells the class's
representative misses by about 48 ps at FF and 59 ps at SS (run 41, the
cells' delay subtracted). We tried clocking the pin registers earlier instead
(runs 44 to 46, at the tree of release 1.2's placement, judged before hold
repair). Leaf buffers that clocked mostly pin registers took their clock from
further up the trunk, 70 to 113 ps ahead at SS. At 70 ps the FF hold TNS fell
from -13.6 to -9.8 ns, but the ends under the margin rose from 530 to 796,
because the need moved onto the pin registers' loads: the lanes' skid words
(pin to skid +15 to +19 ps at FF on release 1.2, without cells), and the
tree's repair then added 923 cells where it had added 887. At 113 ps, with
the two clock gates behind the pin registers moved too, the FF hold TNS was
-17.5 ns, most of it at the skid words and the partitions' ``fill_data``
inputs. Clocking the pins early therefore only moves the need, and the flow
does not do it.

The plan's earlier figures for the classes without their cells (the response
representative at +31.5 ps at FF and ``rb_data`` at -9.1 ps) named no run
and are withdrawn. The table of ``make hold-cells`` subtracts the cells' delay
from the path's slack (run 41: ``rsp1_data`` -0.5 ps, ``rsp0_data`` -8.1 ps,
``rb_data`` +8.8 ps at FF), which leaves out that removing a cell also
changes the load and slew its driver sees. The pruning stage's figures are
measured on the extracted layout with the cells removed and the nets routed
again, and they decide: the output classes lost all but one of their 794
cells at +5 ps or more (run 47).

The top's clock tree is balanced to the partitions' registers: each copy's
pin is reached at about 250 ps at SS (165 ps at FF) and its own tree adds
160 ps (100 ps), so the top's registers sit at about 420 ps (270 ps). A
trunk of fewer levels or on M7 would shorten the unshared part by at most
the trunk's share, about 100 ps at FF and 10 ps of OCV, against the 48 ps
that the input ports need, so it was not tried.

Extraction against the sign-off
-------------------------------

The flow times its stages from routing on with the router's own extraction,
and the sign-off extracts the same layout with OpenROAD's extractor, the kit's
rules file and the kit's via resistances. On run 52 the two disagreed by 16 ps
on one scan input of the top (+15.3 ps in the flow, -1.2 ps at sign-off), and
the ECO list of the sign-off's reports covered that pin but not the cause. We
therefore compared the two at FF on every hold endpoint of both levels, on the
layouts of run 54 (release 1.3).

``make hold-compare`` does this for a flow build folder and the sign-off's
output folder of the same layouts (``HOLD_COMPARE_FLOW``,
``HOLD_COMPARE_SIGNOFF``). Each level is timed five ways on the same DEF,
Liberty and constraints:

* OpenROAD with the sign-off's settings (one mode a session, propagated
  clocks, OCV, parasitics read before and after the constraints) and the
  sign-off's SPEF, once per mode. This must equal the sign-off's own record
  of every endpoint to 0.01 ps, or the target fails.
* The same with the flow's SPEF, once per mode, which changes the extraction
  alone.
* The router with the flow's own stage loader, both corners in one session and
  the mode selects freed, on its own extraction. These are the figures that
  pruning and the ECOs act on.
* The router with the flow's settings and the sign-off's SPEF, which changes
  the timer and its settings alone.
* The router with its own extraction and the sign-off's clock nets read over
  it, which is the change we adopt below.

The sign-off side reproduces exactly. Every endpoint agrees to 0.001 ps in
every mode (top 9,708, 9,717 and 9,708 endpoints in func, shift and bist,
worst 4.73 ps; partition 8,419, 8,436 and 8,426, worst 6.56 ps). The
sign-off times with copies of the kit's sequential Liberty whose clock-gate
arcs lack their ``when`` condition. With the kit's own files OpenROAD found
only 4,753 of the top's 9,717 endpoints in shift, so the comparison takes the
sign-off's copies. The router found all 9,717 with the kit's files (one run by
hand, not part of the target).

Distribution
~~~~~~~~~~~~

Each figure is the endpoint's slack less the sign-off's, taking for each
endpoint its worst sign-off mode. Positive means that the timing reads hold
better than the sign-off, which is the unsafe side. "Near" is the set of
endpoints under 30 ps at sign-off (4,451 at the top, 4,123 in the partition).
The flow's own session also times 3,650 endpoints at the top and 4,023 in the
partition that no sign-off mode holds (mostly scan enable pins, which the
freed selects leave timed); they are left out.

.. list-table:: Hold slack less the sign-off's at FF, ps (run 54 layouts)
   :header-rows: 1
   :widths: 34 8 8 8 8 8 8 9 9

   * - timing
     - level
     - set
     - mean
     - P1
     - P50
     - P99
     - P99.9
     - max
   * - flow timing (router, own extraction and settings)
     - top
     - all
     - -2.24
     - -30.41
     - +0.35
     - +7.82
     - +8.43
     - +16.55
   * - flow timing (router, own extraction and settings)
     - top
     - near
     - +0.74
     - -1.91
     - +0.44
     - +7.12
     - +8.43
     - +16.55
   * - flow SPEF, sign-off settings (extraction alone)
     - top
     - near
     - +0.84
     - -0.85
     - +0.46
     - +7.26
     - +8.47
     - +16.61
   * - router, flow settings, sign-off SPEF (timer alone)
     - top
     - near
     - -0.16
     - -1.63
     - -0.00
     - +0.05
     - +1.21
     - +1.23
   * - router, own extraction, sign-off clock nets
     - top
     - near
     - +0.30
     - -1.32
     - +0.38
     - +1.38
     - +1.91
     - +3.45
   * - flow timing (router, own extraction and settings)
     - partition
     - near
     - +0.22
     - -3.21
     - +0.27
     - +1.67
     - +2.52
     - +3.13
   * - router, flow settings, sign-off SPEF (timer alone)
     - partition
     - near
     - -0.17
     - -4.05
     - +0.00
     - +0.04
     - +0.06
     - +0.08
   * - router, own extraction, sign-off clock nets
     - partition
     - near
     - +0.20
     - -3.44
     - +0.27
     - +1.31
     - +2.21
     - +3.20

.. list-table:: Near endpoints that read more than a margin better than the sign-off (run 54 layouts)
   :header-rows: 1
   :widths: 40 10 10 10 10 10 10

   * - timing
     - level
     - over 2 ps
     - over 5 ps
     - over 7 ps
     - over 10 ps
     - margin for all (ps)
   * - flow timing as released
     - top
     - 365
     - 135
     - 50
     - 2
     - 17.0
   * - router, own extraction, sign-off clock nets
     - top
     - 4
     - 0
     - 0
     - 0
     - 3.5
   * - flow timing as released
     - partition
     - 20
     - 0
     - 0
     - 0
     - 3.5
   * - router, own extraction, sign-off clock nets
     - partition
     - 8
     - 0
     - 0
     - 0
     - 3.5

At the top the flow's timing as released reads 50 near endpoints more than
7 ps better than the sign-off, which is the pruning stage's 5 ps margin plus
its 2 ps guard. The sign-off's worst endpoint of run 54,
``u_credit_col.fill_credit[12]`` D at 4.73 ps, reads 13.36 ps in the flow.
The partition's differences near the limit stay under 3.5 ps.

Largest differences
~~~~~~~~~~~~~~~~~~~

The split follows the slack: data is the data arrival less the launch clock's
early arrival at the start's clock pin (at an input port, the port's own
arrival), clock is that launch arrival less the capture side's required time
without the library's hold time (so it holds capture arrival, reconvergence
credit and uncertainty), and check is the change of the library's hold time.
The three add up to the difference.

.. list-table:: Largest differences of the flow's timing at the top, FF, ps (run 54 layout)
   :header-rows: 1
   :widths: 38 7 8 8 8 8 8 7 8

   * - endpoint
     - mode
     - sign-off
     - flow
     - difference
     - clock
     - data
     - check
     - extraction alone
   * - ``u_fill_dist.g_skid[1].word[164]$_DFF_P_/SI``
     - func
     - 16.42
     - 32.98
     - +16.55
     - +15.60
     - +0.92
     - +0.03
     - +16.61
   * - ``u_fill_dist.g_skid[1].word[164]$_DFF_P_/D``
     - func
     - 14.98
     - 31.50
     - +16.52
     - +15.54
     - +0.94
     - +0.04
     - +16.58
   * - ``u_part6/inv_flow[7]``
     - func
     - 210.01
     - 220.27
     - +10.27
     - -0.19
     - +10.59
     - -0.13
     - +10.20
   * - ``u_part6/inv_queue[2]``
     - func
     - 206.41
     - 215.86
     - +9.45
     - -0.26
     - +9.13
     - +0.58
     - +9.33
   * - ``u_part7/inv_queue[2]``
     - func
     - 210.77
     - 220.07
     - +9.29
     - +0.60
     - +8.53
     - +0.17
     - +9.17
   * - ``u_credit_col.fill_credit[8]$_SDFF_PP0_/D``
     - func
     - 25.38
     - 34.15
     - +8.77
     - +7.91
     - +0.89
     - -0.02
     - +8.77
   * - ``u_credit_col.fill_credit[12]$_SDFF_PP0_/D``
     - func
     - 4.73
     - 13.36
     - +8.63
     - +7.90
     - +0.86
     - -0.13
     - +8.60
   * - ``u_bist_ctrl.fail_seen[1]$_SDFF_PP0_/D``
     - shift
     - 37.87
     - 46.46
     - +8.59
     - +6.74
     - +1.96
     - -0.11
     - +8.48
   * - ``u_rb_merge.u_node1.g_skid.skid_data[144]$_DFF_P_/D``
     - func
     - 13.11
     - 21.54
     - +8.43
     - +7.58
     - +0.87
     - -0.03
     - +8.47
   * - ``u_rb_merge.u_node1.g_skid.skid_data[149]$_DFF_P_/D``
     - func
     - 37.04
     - 45.47
     - +8.43
     - +7.60
     - +0.86
     - -0.03
     - +8.46
   * - ``u_rb_merge.u_node1.g_skid.skid_data[139]$_DFF_P_/D``
     - func
     - 13.17
     - 21.50
     - +8.33
     - +7.60
     - +0.76
     - -0.03
     - +8.34
   * - ``u_rb_merge.u_node1.g_skid.skid_data[153]$_DFF_P_/D``
     - func
     - 20.73
     - 29.06
     - +8.33
     - +7.60
     - +0.80
     - -0.06
     - +8.38
   * - ``u_credit_col.fill_credit[10]$_SDFF_PP0_/D``
     - func
     - 10.36
     - 18.68
     - +8.32
     - +7.90
     - +0.42
     - -0.01
     - +8.33
   * - ``u_credit_col.fill_credit[11]$_SDFF_PP0_/D``
     - func
     - 13.50
     - 21.79
     - +8.29
     - +7.73
     - +0.57
     - -0.01
     - +8.25
   * - ``u_rb_merge.u_node1.g_skid.skid_data[110]$_DFF_P_/D``
     - func
     - 50.44
     - 58.72
     - +8.28
     - +7.56
     - +0.73
     - -0.01
     - +8.12
   * - ``u_rb_merge.u_node1.g_skid.skid_data[117]$_DFF_P_/D``
     - func
     - 34.14
     - 42.42
     - +8.28
     - +7.62
     - +0.65
     - +0.01
     - +8.30
   * - ``u_rb_merge.u_node1.g_skid.skid_data[80]$_DFF_P_/D``
     - func
     - 24.55
     - 32.81
     - +8.26
     - +7.63
     - +0.69
     - -0.06
     - +8.29
   * - ``u_rb_merge.u_node1.g_skid.skid_data[154]$_DFF_P_/D``
     - func
     - 21.88
     - 30.13
     - +8.25
     - +7.60
     - +0.72
     - -0.06
     - +8.29
   * - ``u_rb_merge.u_node1.g_skid.skid_data[121]$_DFF_P_/D``
     - func
     - 40.83
     - 49.05
     - +8.22
     - +7.58
     - +0.66
     - -0.02
     - +8.24
   * - ``u_rb_merge.u_node1.g_skid.skid_data[118]$_DFF_P_/D``
     - func
     - 40.92
     - 49.13
     - +8.22
     - +7.60
     - +0.63
     - -0.01
     - +8.22

The largest difference is the run 52 pin, which since run 53 carries an ECO
delay cell. Apart from three partition inputs with over 200 ps of slack,
where long data wires read lighter, every large difference is on the clock
side, and the extraction alone gives the same figure to 0.2 ps. The others
are the registers that ``u_part1`` launches into (its ``fill_credit``,
``rb_data`` and ``bist_fail`` outputs), whose launch clock reads about 7.6 ps
later in the flow.

Cause
~~~~~

The cause is the capacitance of a few long clock wires, not resistance, vias
or the timer.

* Resistance agrees. On nets with nine tenths of their length on one layer
  the two extractions give the same ohms per micron to 1.5% on every layer
  (M6 13.96 against 13.88, M7 17.72 against 17.54 ohm/um, vias included), and
  both give each V1 to V3 cut 17.2 ohm. ``extract_spef.tcl`` sets the cut
  resistances from the kit's ``setRC.tcl``, because the kit's LEF gives every
  cut layer zero.
* Capacitance on ordinary nets differs by a few per cent either way: the
  router reads 5% more on M2 to M5 and 7% less on M7 (medians).
* Clock nets of 80 um and more on M6 and M7 read up to 37% more capacitance at
  sign-off, as coupling. ``clknet_1_1__f__06077_``, which clocks
  the skid words of lane 1, runs 114.8 um on M6 above long parallel M4 nets
  (``net7379``, ``net7862``). The sign-off gives it 17.69 fF with 9.11 fF of
  coupling, the router 12.93 fF with 2.07 fF, so the sign-off reads 7.0 fF more
  coupling and 2.3 fF less to ground. The sign-off's extractor also
  places 8.8 fF of that coupling at the far node of one 1,364 ohm segment,
  where the router spreads its capacitance over 38 nodes. The Elmore delay to
  the far leaf buffer is 19.78 ps against 9.93 ps at equal resistance (1,606
  and 1,601 ohm). By hand, the lumping accounts for about 6 ps of that (1,364
  ohm times half of 8.8 fF) and the extra capacitance for about 4 ps.
  ``make hold-compare`` lists the 15 clock nets with the largest change
  (``clknet_1_1_0__06081_`` 17.59 against 12.03 ps, ``clknet_9_0_0_core_clk``
  12.86 against 9.85 ps).
* The timer and its settings add little. With the sign-off's SPEF the router
  reads near endpoints at most 1.23 ps better (top) and 0.08 ps (partition).
  The top's APB and scan inputs, which read up to 1.27 ps better, owe it to
  the port budgets' reference register. The flow reads the constraints before it extracts and
  over both corners, so it picks ``u_core_regs.wmark[120]`` where the sign-off
  picks ``u_fill_dist.pin_word[34]``. On output ports the router takes the
  reference register's late arrival for the hold check where OpenROAD takes
  the early one, so the flow reads them 35.5 ps worse, on the safe side.

We tried the router's extraction options on the top without closing the gap.
``-cc_model 10`` and ``-context_depth 5`` write the same SPEF as the flow's,
``-context_depth 1`` and ``2`` change the count of couplings by 1.0% and 0.1%
(not timed), and ``-max_res 100000`` lowers the largest difference only to
+14.7 ps.

Decision
~~~~~~~~

We align the flow with the sign-off on the clock nets rather than widen the
margins. A margin that covers every near endpoint of the released flow would
be 17 ps, against 7 ps now, and it would buy delay cells on thousands of ends
whose difference is under 1 ps.

* ``flow/common/extract_spef.tcl`` extracts a routed DEF with OpenROAD, the
  kit's rules file and the kit's via resistances. On both layouts of run 54 its
  SPEF equals the sign-off's byte for byte apart from the date line (24 s for
  the top).
* ``scripts/hold_compare.py clock-spef`` keeps the nets that the DEF marks
  ``USE CLOCK`` (346 at the top) and fails where one is missing.
* From pruning on, every extraction of the top is followed by reading that
  SPEF over the router's (``extract_top_for_timing`` in the top's settings).
  Pruning and the ECOs leave the clock nets as routed. A stage that changes a
  clock net stops, because a net whose sinks the SPEF does not hold is left
  partly annotated, and the procedure fails on any such net (tested with one
  sink renamed in the SPEF).

With the change, the router's timing of the run 54 top reads near endpoints at
most 3.45 ps better than the sign-off, four of them by more than 2 ps and none
by more than 5 ps, and the run 52 pin reads 17.20 ps against the sign-off's
16.42 ps. What remains is data-path wire, the same in kind as the partition's.
The pruning margin (5 ps) and guard (2 ps) therefore stay. The 7 ps together
cover the 3.5 ps that remains here, and the 5 ps still covers flat timing,
which reads 4 ps less than the top alone (Hold cells).

What this does not cover:

* Only FF was compared. SS hold and setup were not.
* The partition is not changed. Its differences near the limit stay under
  3.5 ps (clock parts up to 2.9 ps), which its own 10 ps hold margin covers. The top's sign-off times the partition through its FF view, which the
  router's extraction of the partition made, so the partition's internal
  clock in the top's sign-off rests on the router's extraction.
* The flat check and ``make hold-cells`` still read the flow's
  ``final.spef``.
* Data wires still read up to 10.6 ps lighter in the router, on partition
  inputs with over 200 ps of slack.
* The release 1.3 base is not rebuilt, so its own pruning ran on the old
  extraction. Its 889 delay cells and the sign-off's pass of run 54 stand as
  they are.

Speed grade at 1 GHz
====================

The faster grade runs ``core_clk`` at 1.000 ns in ``func`` and ``bist`` with
the same RTL, outline, pins and layout plan as release 1.4. Shift and
``apb_clk`` stay at 10 ns, and uncertainty, corners, derates and the top's
port budgets are unchanged. We timed release 1.4's routed layouts at the
grade's constraints before planning any closure: both levels on the
sign-off's extraction (run 64), and the flat design over both levels with the
same SPEFs (run 65). ``make grade-paths`` lists every failing endpoint of
these sessions by path class, and ``make grade-paths-self-test`` feeds its
classifier reports that must fail.

Partition port budgets
----------------------

Each partition port path has 1,000 - 35 = 965 ps. The partition's use of a
port is its share less the partition's own slack at that port. The top's use
at a copy's pin is what the flat path leaves after that port's use and the
flat slack through the pin, taken over all eight copies. Both are measured at
SS in ``func`` on release 1.4's layouts (runs 64 and 65).

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12

   * - group
     - partition use
     - top use
     - worst flat slack
     - share
     - partition margin
     - top margin
   * - ``west_inputs``
     - 183.5 ps
     - 794.2 ps
     - -1.2 ps
     - 190 ps
     - 6.5 ps
     - -19.2 ps
   * - ``west_outputs``
     - 139.2 ps
     - 651.5 ps
     - +206.2 ps
     - 225 ps
     - 85.8 ps
     - 88.5 ps
   * - ``rb_data``
     - 240.7 ps
     - 769.3 ps
     - -37.8 ps
     - 245 ps
     - 4.3 ps
     - -49.3 ps
   * - ``east_inputs``
     - 176.6 ps
     - 820.6 ps
     - -10.9 ps
     - 185 ps
     - 8.4 ps
     - -40.6 ps
   * - ``rb_req``
     - 91.9 ps
     - 554.4 ps
     - +318.6 ps
     - 250 ps
     - 158.1 ps
     - 160.6 ps
   * - ``response``
     - 188.3 ps
     - 785.1 ps
     - +64.6 ps
     - 195 ps
     - 6.7 ps
     - -15.1 ps
   * - ``south``
     - 157.3 ps
     - 680.3 ps
     - +131.8 ps
     - 220 ps
     - 62.7 ps
     - 64.7 ps

Where the two uses leave room, the share splits it evenly, rounded to 5 ps.
Where they do not, the partition keeps its use plus at least 4 ps, because
its own sign-off judges the share and the top's does not: the top is timed
through the partition's timing views, so only the flat check judges the
top's part. A negative top margin therefore does not fail a pin by itself.
The two worst uses of a group sit on different pins (at ``west_inputs`` the
partition's on ``inv_valid``, the top's on ``u_part0/fill_data``), and the
flat slack of the group is the figure that counts. A new split moves time
between the levels and closes nothing by itself.

The loops through both levels were timed flat (run 65).

* ``rb_data`` to the merge node and ``rb_accept`` back to the FIFO's
  pointers and count fits in one cycle with +105.7 ps at worst
  (``u_part6``). The single ``rb_data`` path into a node's word register
  fails (-37.8 ps, below).
* ``rb_req`` is registered in the router (``rb_waited`` and ``ready``), so
  the rollback turn takes two cycles. ``rb_req`` to the router has
  +318.6 ps at worst. The router back to the partition's poll inputs has
  -4.0 ps on ``poll_valid`` and -10.9 ps on ``poll_port`` of ``u_part7``, the
  copy farthest along the east strip from the router's worst issue logic.

Failing paths
-------------

No hold check fails at FF or SS at either level or flat, in any mode (worst
+6.6 ps in the partition, +4.7 ps at the top, +3.5 ps flat), and nothing fails
in ``shift``. Setup fails at SS as follows (runs 64 and 65; the partition's
figures are per copy, the flat ones over all eight).

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - class
     - mode
     - endpoints
     - worst
     - TNS
     - flat (endpoints, worst, TNS)
   * - partition: SRAM read address (``raddr_in`` 0, 2, 3, 4 of both
       SRAMs)
     - ``func``
     - 8
     - -49.6 ps
     - -182.4 ps
     - 64, -50.5 ps, -1,532.6 ps
   * - partition: rollback pick (``u_pick.pick_entry``, ``pick_seq``,
       ``second_seq``)
     - ``func``
     - 17
     - -41.6 ps
     - -191.1 ps
     - 160, -42.0 ps, -1,699.2 ps
   * - top: ``rb_data`` into the merge node's word (``u_node3.out_data``)
       and the skid enables
     - both
     - 18
     - -28.1 ps
     - -297.9 ps
     - 21, -37.8 ps, -455.0 ps
   * - top: poll router ``ready``
     - both
     - 1
     - -33.8 ps
     - -33.8 ps
     - 1, -44.1 ps (``bist`` -53.3 ps)
   * - flat: router to the partition's poll inputs (``u_read.poll_port_q``)
     - both
     - none
     - 
     - 
     - 4, -10.9 ps, -30.7 ps
   * - flat: ``scan_out[28]`` at 40% of the period
     - both
     - none
     - 
     - 
     - 1, -10.6 ps
   * - flat: fill input (``u_part0/u_fill.data_q[9]``)
     - both
     - none
     - 
     - 
     - 1, -1.2 ps
   * - top: the partition view's minimum period (1.066 ns)
     - both
     - 8 pins
     - -66.2 ps
     - 
     - not timed flat

The SRAM write address, write data and both enables, the invalidate search
and the partition's outputs meet 1 GHz, and so do the fill inputs inside the
partition. At the top the port paths, the crossing and the register read
multiplexer meet it too. In ``bist`` the partition passes on its own
(+16.5 ps), because the SRAM inputs then come from the BIST engine. The
view's minimum period is the partition's internal worst path as the 900 MHz
views record it, and it closes with the partition.

Levers
------

The gains below are estimates from runs 64 and 65 and from the kit's
Liberty, not from a layout that has them. Paths to the SRAMs rest on its
typical-only view.

* SRAM read address, surplus hold buffers. Every failing address path but
  ``raddr_in[0]`` ends in hold buffers (99.8 ps at SS on ``raddr_in[3]``), and
  at FF the same inputs hold with 34.9 to 43.5 ps. We timed every SRAM input
  by hand on run 64's layout and extraction for this (outside the target). The SRAM inputs' FF hold slack runs from 19.8 to
  109.7 ps (median 40.6 ps), far above the 5 ps margin and 2 ps guard. Taking
  out the buffer delay above that margin, input by input, is worth about
  62 ps on ``raddr_in[3]`` and leaves the class at -3.0 ps on ``raddr_in[0]``,
  whose path has no hold buffer. That path needs sizing or SLVT. It removes
  cells and saves a little power, but the count was not taken.
* SRAM clock arrival. The SRAM clock can be made earlier than the mean of the
  registers that feed its inputs. Each ps costs every SRAM input one ps of
  setup and lowers its FF hold need by one ps, which frees about 1.7 ps of
  hold buffer delay at SS (99.8 ps at SS against 59.1 ps at FF on
  ``raddr_in[3]``). The lead is capped at 42 ps, the FF hold need of 87 ps
  less the natural 45 ps, beyond which no buffer is left to take out. On
  release 1.4's layout, after the surplus buffers are gone, a 20 ps lead adds
  about 14 ps on ``raddr_in[3]`` and costs 20 ps on the inputs without hold
  buffers (``raddr_in[0]`` and ``raddr_in[6]``). A layout built at the grade
  gets the lead before hold repair, so the lead keeps those buffers out
  instead of following their removal, and we take it as far as the cap
  allows. The clock tree stage moves each SRAM's leaf buffer up the buffered
  trunk, one level at a time, while the lead at FF stays at or under 42 ps.
  The stage fails if the lead lies outside 21 to 42 ps at FF or 21 to 105 ps
  at SS, before or after repair, or if an SRAM input misses hold at SS or FF
  after repair. The SS bound is the delay of the two hold buffers that the
  lead saves, and below half the cap at FF hold buffers stay in. The
  placement trial reached the top of the trunk with about 35 ps at FF and
  61 ps at SS, so the setup paid at SS is about 1.7 times the hold gained at
  FF (Placement trial). The sign-off's FF hold at the SRAM inputs and the
  flat check hold the result. The read data gains the same lead. It costs no
  cells.
* SLVT. Release 1.4's partition has 2,296 SLVT cells of 22,043 in its final
  DEF (10.6% as the floorplan check counts it, run 62), the top 564 of 21,012
  (2.7%). Up to
  25% allows about 3,100 more in each partition. At SS an SLVT cell is 15 to
  20% faster than its LVT version in the kit's Liberty (INVx1, NAND2xp5,
  AO22x1, OA211x2) and leaks about ten times more (INVx1 at TT: 0.50 nW
  against 5.06 nW). The worst pick path still has ten LVT cells with 390 ps
  of delay, worth about 66 ps against its -41.6 ps. A few hundred swaps per
  partition add well under 0.01 mW of leakage a copy, on the INVx1 figure.
* Poll router ``ready``. The path carries two hold buffers (39 ps at SS) and
  mostly LVT logic. Their hold need at FF was not measured. SLVT in the
  router and removal of surplus buffers are the levers, and ``bist`` needs
  53.3 ps flat. The poll pipeline already uses the whole 8-cycle latency, so
  this path gets no register.
* ``rb_data`` into the merge. The partition's read multiplexer uses 240.7 ps
  and the top's strip and order compare the rest. SLVT on both sides and
  placement of the node's word registers nearer the partition are the
  levers, about 40 ps in all, an estimate that no run has shown.
* The poll inputs of ``u_part7``, ``scan_out[28]`` and the one fill input
  need sizing on their strips, 1 to 11 ps.

The top's input pin registers are no setup lever (Hold cells), and the port
split is none either.

Placement trial
---------------

We took the partition at 1 GHz from synthesis through placement, the clock
tree and its repair, with the final port split and the SRAM clock lead
(``make dpc_part-cts GRADE=1g``), and timed the tree stage on the flow's
placement estimate one mode at a time, at SS for setup and at FF for hold
(run 66). Run 70 repeats it with the rollback FIFO's read side fenced
(below). Figures at the SRAM pins rest on its typical-only view and are
estimates. Run 66's build taken on through routing was timed only in the
flow's own session, with the modes free, and no sign-off has been run on a
layout built at 1 GHz.

.. list-table:: Worst setup at SS by class, ``func``
   :header-rows: 1
   :widths: 24 18 24 17 17

   * - class
     - release 1.4 at 1 GHz (runs 64, 65)
     - lever, estimated
     - run 66
     - run 70, read side fenced
   * - SRAM read address
     - -49.6 ps
     - surplus hold buffers about 62 ps, lead about 14 ps
     - +14.5 ps
     - +37.9 ps
   * - rollback pick
     - -41.6 ps
     - SLVT, about 66 ps
     - +5.5 ps
     - +45.8 ps
   * - invalidate search (tag state)
     - met
     -
     - +139.5 ps
     - +85.0 ps
   * - fill inputs
     - +6.5 ps at the share
     -
     - +11.7 ps
     - +13.0 ps
   * - invalidate inputs
     - +6.5 ps at the share
     -
     - +14.1 ps
     - +14.4 ps (hold at FF -11.0 ps, one endpoint)
   * - ``rb_accept``
     - +6.5 ps at the share
     -
     - -6.2 ps (4 endpoints)
     - +19.2 ps
   * - ``rb_data`` outputs
     - +4.3 ps at the share
     - SLVT and placement, about 40 ps over both levels
     - -18.5 ps (138 of 158 bits, TNS -1,512 ps)
     - +25.8 ps
   * - response outputs
     - +6.7 ps at the share
     -
     - +12.8 ps
     - +23.5 ps
   * - west outputs (``rb_valid``)
     - +85.8 ps at the share
     -
     - +14.9 ps
     - +35.1 ps
   * - ``rb_req``
     - +158.1 ps at the share
     -
     - +113.0 ps
     - +54.6 ps

A port row's figure for release 1.4 is the partition margin of its group
(Partition port budgets), which is the slack that a layout as good as
release 1.4's would show at the final share.

.. list-table:: Tree stage on the flow's estimate, runs 66 and 70
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - run 66
     - run 70, read side fenced
   * - worst setup at SS, ``func`` / ``bist``
     - -18.5 / -18.5 ps
     - +13.0 / +13.0 ps
   * - worst hold at FF, ``func`` / ``bist``
     - +10.0 / +10.0 ps
     - -11.0 / -11.0 ps
   * - SRAM inputs, worst hold at FF / SS
     - +31.4 / +97.6 ps
     - +32.6 / +109.4 ps
   * - SRAM clock lead over its registers, SS / FF
     - 60.6 / 35.1 ps (low), 61.7 / 36.6 ps (high)
     - 61.4 / 35.1 ps (low), 62.5 / 36.2 ps (high)
   * - cells, without taps and spares
     - 21,128
     - 21,077
   * - hold buffers, all / on SRAM inputs
     - 1,623 / 0
     - 1,456 / 0
   * - SLVT, cells / area
     - 13.0% / 13.2%
     - 12.5% / 10.0%
   * - design area, utilization
     - 3,956 um2, 65%
     - 3,920 um2, 64%
   * - after routing, flow's session: worst setup at SS, hold at FF
     - -11.8 ps (TNS -508 ps), +3.8 ps
     - not routed

In run 66 the partition's own classes meet. The SRAM read address has +14.5 ps with
no hold buffer on any SRAM input, and the rollback pick +5.5 ps, which is
less than the 10 ps that the flow's repairs keep in hand. Repair got there
with SLVT at 13.0% of the cells, about half of the cap. In ``bist`` the
SRAM inputs, which come from the BIST engine, have +89.7 ps and the pick
+69.3 ps. The west outputs and ``rb_req`` lose most of their group margins
but meet.

The rollback port fails at both of its ends. The worst ten endpoints in both
modes are ``rb_data`` bits, launched by the FIFO's read pointers. The
partition uses 263.5 ps of its 245 ps ``rb_data`` share, against 240.7 ps on
release 1.4's layout. Every cell on the worst path is already SLVT. The
read pointers are placed 88 um from the west edge, and one OA22 of the
multiplexer drives 59 um of the way to the pin (53 ps). The pointers' clock
arrives at 186.0 ps at SS, 32.6 ps after the register to which the port
budgets refer. ``rb_accept`` into the same read pointers misses by 6.2 ps, so a change of
the pointers' clock only moves the deficit from one end to the other, and
the partition is about 25 ps short over the two. After routing, ``rb_data``
still misses by 11.8 ps.

SRAM clock lead. The climb takes both SRAMs to the net below the root buffer
of the tree, the top of the buffered trunk, before the FF lead reaches the
42 ps cap. The same happened in a trial on release 1.4's shares (31.1 and
33.5 ps at FF). At SS the tree gives about 1.7 times the FF lead, so each ps
of lead at FF costs the SRAM inputs about 1.7 ps of setup, not one. In that
trial the lead did not gain the estimated 60 ps on the select path, which
read +39.1 ps with the lead and +47.3 ps without it. Instead the SRAM
inputs' fan-in lost all 378 of its hold buffers, the partition 356 cells,
and the SLVT share two points. A trial that stopped the climb at the first
level where the SRAM inputs met hold before repair had 17.3 and 17.7 ps at
FF. Repair then left 16 hold buffers on the SRAM inputs, the select path
read +35.2 ps, and four invalidate inputs kept only 7.9 ps of hold at FF. We
therefore keep the full climb within 21 to 42 ps at FF, as the flow does.
The lead was not tried against no lead at the final split. The earlier
trials are recorded with run 66.

Fenced read side (run 70). The second trial repeats run 66 from the same
netlist with one change to the flow at 1g: before global placement the
rollback FIFO's read side is fenced into a strip along the west pins. The
read multiplexer's cells have no RTL names, so the global placement stage walks back from
``rb_data[137:0]`` to the registers that launch into it and stops if any of
them lies outside the FIFO's storage and read pointers. The walk finds 494
cells, and with the two read pointers and the three count registers the
fence holds 499 cells of 69.6 um2. The fence is sized as follows.

* Height. The multiplexed bits have their pins between 1.8 and 39.2 um up the
  west edge, most of them below 20 um. The fence runs from the foot of the
  core (1.08 um) to the row boundary at 40.5 um.
* Width. At 3.456 um (eight steps of the 0.432 um grid) the fence is 136 um2, so the cells
  fill 51% of it, below the placement density of 0.62, which leaves room for
  the upsizing that repair does later.
* Place. The fence starts 2.16 um inside the core edge. The 365 port buffers
  of the west edge (35 um2 in run 66, most within 1 um of the edge) and the
  row ends keep that channel, because the fence is exclusive and repair
  buffers join no group.

With the fence every setup class meets in both modes, and the worst setup is
+13.0 ps on ``fill_valid``. ``rb_data`` has +25.8 ps, so the partition uses
219.2 ps of its 245 ps share. Its worst path now starts at a storage register
(``mem_data[0][20]``, 34 um from the edge) and not at a read pointer. The
read pointers are placed 3.2 um from the core edge, their paths to
``rb_data`` have +31.6 ps, and ``rb_accept`` has +40.7 ps into them and
+19.2 ps at its worst endpoint (``count[0]``). Their clock still arrives
30.8 ps after the reference register at SS. We left it there, because an
earlier clock would only move slack from ``rb_accept`` to pointer paths that
are not the worst ``rb_data`` paths.

The fence costs hold at one invalidate input. ``inv_valid`` into
``inv_prio_q[0]`` misses hold by 11.0 ps at FF and by 9.3 ps at SS in both
modes. Hold repair left the endpoint unrepaired because a buffer there would
have taken setup that repair could not win back. Its register is placed at
the west edge just above the fence (1.2, 40.8 um), and its clock arrives
20.5 ps after the input's reference at FF. That the fence pushed it there is
likely but was not shown. Other figures moved too, with the same netlist: the
pick gained 40 ps, the select path 23 ps, and ``rb_req`` lost 58 ps of its
margin. All of the placement changed, so one run cannot tell how much of
this is due to the fence. Run 70 was not routed.

Whether 1 GHz closes
--------------------

On the estimates of runs 64 and 65 the grade closes without an RTL change:
each failing class has a lever at least as large as its deficit. The
placement trials bear this out inside the partition. In run 66 the SRAM read
address and the rollback pick met on the flow's estimate after the clock
tree, but the partition missed its ``rb_data`` share by 18.5 ps and
``rb_accept`` by 6.2 ps. With the FIFO's read side fenced along the west pins
(run 70), every setup class of the partition meets in both modes on the same
estimate, ``rb_data`` by 25.8 ps and ``rb_accept`` by 19.2 ps. That run
leaves one hold miss at FF on an invalidate input (-11.0 ps), and a fenced
layout has been neither routed nor timed at sign-off. The partition's side of
``rb_data`` therefore no longer decides. The top's side does: at the final
split it has 49.3 ps too little on release 1.4's layouts (Partition port
budgets). The partition's 25.8 ps in hand could pay part of that only through
a new split, so SLVT and the placement of the node's word registers at the
top remain the levers there. The router's ``ready`` in ``bist`` is still
untried. If the levers fall short, the shortfall by class is the finding.
For the pick, the 28 sequence compares could be split over
its two register stages. That delays the first rollback word by one cycle, whose effect on the
drain's timing would need the pipeline model again.
For ``rb_data``, the FIFO's head could be registered before the read
multiplexer, which costs one cycle of rollback latency per word (the output
register loaded on ``rb_accept`` missed at 900 MHz, Rollback merge). An RTL
change breaks release 1.4's equivalence proof, so it would need the grade's
own release.

The grade's layouts (below) closed every class without an RTL change and
without a new split, so neither change was made.

The grade's layouts
-------------------

Both levels were laid out at 1 GHz from the current RTL (runs 72 to 83) and
signed off (runs 78 and 83). The partition is run 70's arrangement with
three changes. It takes release 1.4's outline and pins from the committed
abstract, because its own netlist gave a core 0.432 um wider and moved 546
pins. The rollback fence ends at 35.1 um, below the invalidate pins, which
removes the hold miss on ``inv_prio_q[0]``. The SRAM clock's climb takes a
half step through one more buffer where a whole trunk level would leave the
window of 21 to 42 ps at FF. The top is a layout of the current synthesis
on release 1.4's floorplan, around the grade's partition views, laid out
again in release 1.6 with the register crossing's mend (runs 93 to 96).
Repair at 1 GHz, which may take SLVT, closed its classes. One scan input path
needed a setup ECO because the sign-off's extraction read its long repeated
wire about 30 ps slower than the flow's. The port split stayed as in
Partition port budgets.

Worst setup at SS by class, ``func`` (``bist`` where it differs). The
release 1.4 column is the flat check on its sign-off SPEFs at 1 GHz (run 65);
the grade's are the level's sign-off and the flat check on the grade's
sign-off SPEFs (``make grade-paths GRADE_SETUP_LISTED=50``, run 97, on the
layouts of release 1.6).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - class
     - release 1.4 at 1 GHz, flat
     - grade, level's sign-off
     - grade, flat
   * - SRAM read address
     - -50.5 ps
     - above +50 ps
     - above +50 ps
   * - rollback pick
     - -42.0 ps
     - above +50 ps
     - +42.5 ps (a scan input from the top)
   * - ``rb_data`` into the merge node
     - -37.8 ps
     - +39.5 ps at the top, +48.9 ps at the partition's pins
     - +32.3 ps
   * - poll router ``ready``
     - -44.1 ps (``bist`` -53.3 ps)
     - +32.2 ps
     - +45.3 ps (``bist`` +39.4 ps)
   * - router to ``u_part7``'s poll inputs
     - -10.9 ps
     - +12.5 ps at the partition's pins
     - +50.1 ps
   * - ``scan_out[28]``
     - -10.6 ps
     - met
     - +40.9 ps (worst scan output ``scan_out[30]``, +18.0 ps)
   * - fill inputs
     - -1.2 ps
     - +17.8 ps at the partition's pins
     - +26.1 ps (a scan input into ``u_part7``)
   * - scan inputs into the partitions
     - met
     - +14.0 ps after the setup ECO (+3.0 ps before)
     - met

Hold is met everywhere: at FF +3.7 ps in the partition, +6.6 ps at the top
and +4.8 ps flat in every mode, at SS +13.6, +21.8 and +13.8 ps. Every port
group has positive flat slack at the 1 GHz split: ``rb_data`` +32.3 ps, the
poll inputs +50.1 ps, the fill and invalidate inputs +30.8 ps, the responses
+147.9 ps. The loops through both levels fit. ``rb_data`` to the merge node
and ``rb_accept`` back have +134.0 ps at worst, ``rb_req`` into the router
+314.5 ps, and the router's return to the poll inputs +50.1 ps
(``u_part7``).

The cost is cells and power. The partition's SLVT share rose to 23.5%
(10.6% in release 1.4), within the 25% cap by 1.5 points, and a copy draws
8.626 mW under the virus at 1 GHz against 8.242 mW for release 1.4's layout
at the same period. The top keeps 790 delay cells (971 at 900 MHz).
The SRAM paths rest on the register file's typical-only view and are
estimates.

Power
=====

Grid
----

* Partition. M1 and M2 rails, M5 vertical straps and M6 horizontal straps,
  each as VDD and VSS pairs repeating every 5.4 um (20 rows). The M6 straps are
  the partition's supply pins. An M5 grid over each SRAM joins its M4 supply
  pins. Routing uses M1 to M6.
* Top. M8 horizontal straps 0.96 um wide, each lying over a partition M6
  pin of the same net, so each net repeats every 5.4 um over a partition. M8
  straps of 1 um or wider need 1 um of spacing in this kit, more than the
  gaps between the pins leave. M9 vertical straps 1.6 um wide, every 10 um for
  each net and alternating, so one every 5 um. Via stacks from M9 through M8
  and M7 land on the M6 pins where the straps cross. The strips and channels get M1 and M2 rails and M5 and M6
  straps joined to M8 and M9 in the same way. In the strips each net has an
  M5 strap every 2.7 um, so that no cell is more than 1.35 um of rail from
  one, and two local VSS M8 straps in each partition pitch fill the 14 um band
  by each channel, where the partitions' edge pins leave no room for a strap
  over the column (run 16). Routing uses M1 to M7.
* VDD and VSS bumps at 50 um pitch for each rail, none over the keep-out, 64
  in all. The VSS array is offset from the VDD array by 5 um in x and 25 um in
  y, so that one column of each net (x = 10 and 15 um) lies over the west
  strip, which draws most of the top's own power (run 15). The supply is
  0.7 V.

The M8 straps are laid out from each partition's origin, so their pattern
repeats once per partition pitch of 62.64 um and every copy sees its M8
straps, and its via stacks, at the same positions. The stack check of the top
flow (``make top-stacks``) compares the extracted stack positions of all eight
copies before one list of them is used. It found the same 231 landing points
on every copy (run 8).

IR split
--------

The target is 3% static drop on each rail at 1.25 times the virus power. Static
drop is linear in current, so this is 3% / 1.25 = 2.4% (16.8 mV) at the virus
power that the power check simulates. The drops of the two levels add, and we
share them as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - level
     - limit at virus power
     - path
   * - partition
     - 1.0% (7.0 mV)
     - from the via-stack landing points on its M6 pins to every cell and SRAM
   * - top
     - 1.4% (9.8 mV)
     - from the bumps through M9, M8 and the stacks to the landing points, and
       the top's own cells

The partition's IR run is fed only at the landing points of the top's stacks,
not over whole M6 pins, so the drop along M6 between stacks is counted in the
partition's share. That drop grows with the square of the stack spacing. At
50 um spacing it is about 0.67% (Design review, R10). With M9 straps of each
net every 10 um it falls to about 0.67% x (10 / 50)^2 = 0.03%.

Power virus
-----------

The power and IR checks at both levels take their activity from the bench's
``+test=virus`` run, over its activity window alone (``power.from_ns`` and
``power.to_ns`` of each sign-off configuration name the window's figures, and
``make power-compare`` records SAIF over the same window). The run:

#. enables every port and stages every port full, 640 entries, from 4 flows.
   The k-th fill of port p belongs to flow (k + p) modulo 4, so that each flow
   holds a quarter of every port, 160 entries in all eight partitions.
#. then runs, for 24 cycles before the window and 600 cycles in it, both fill
   lanes every cycle with data alternating between 0101 and 1010 on each lane,
   both poll lanes every cycle to ports with visible entries, and invalidates
   of the 4 flows in turn, each presented before ``inv_ready`` rises and so
   accepted in the first cycle that allows it. Every rollback credit returns in
   the cycle of its word.
#. then drains the block. The scoreboard checks every response, rollback word
   and credit in all three phases, as in every other run.

The three demands pull against each other. Polls take two entries a cycle and
rollback up to one more, while the fills replace only two, so the block
empties at about the rollback rate while rollback runs. Few flows give large
invalidates and a high rollback rate, many flows give frequent invalidates
(each compares its key with every staged tag) and little rollback. We tried
the mixes below, each with ``make power-compare`` on the layout of run 26
(run 27), typical corner, each register file at 1.5 mW.

.. list-table:: Virus mixes (run 27)
   :header-rows: 1
   :widths: 16 10 10 10 10 10 10 12 12

   * - mix
     - staged mean
     - matched per invalidate
     - invalidates a cycle
     - rollback words a cycle
     - data responses a cycle, lanes 0 and 1
     - top's own power (mW)
     - ``u_part0`` (mW)
     - whole design (mW)
   * - 2 flows, 600 cycles
     - 385.9
     - 133.0
     - 0.003
     - 0.930
     - 0.972, 0.917
     - 22.89
     - 8.17
     - 88.00
   * - **4 flows, 600 cycles** (chosen)
     - 419.6
     - 99.0
     - 0.007
     - 0.858
     - 0.967, 0.902
     - 22.39
     - 8.23
     - 87.93
   * - 8 flows, 600 cycles
     - 440.8
     - 49.2
     - 0.013
     - 0.723
     - 0.973, 0.922
     - 21.18
     - 8.20
     - 86.58
   * - 16 flows, 600 cycles
     - 511.6
     - 16.1
     - 0.028
     - 0.445
     - 0.980, 0.940
     - 19.40
     - 8.17
     - 84.95
   * - 64 flows, 600 cycles
     - 593.3
     - 5.8
     - 0.040
     - 0.193
     - 0.990, 0.970
     - 18.35
     - 8.17
     - 83.48
   * - 4 flows, 1000 cycles
     - 297.4
     - 42.0
     - 0.014
     - 0.711
     - 0.972, 0.917
     - 21.12
     - 8.17
     - 86.24

Power follows the rollback rate far more than the invalidate rate: a rollback
word crosses the partition's rollback FIFO and pick and the top's merge tree,
158 bits each cycle, while an invalidate's compare is one cycle on each slot.
From 64 flows to 4 the top's own power rises by 4.0 mW. The 2-flow and 4-flow
mixes are within 0.1% for the whole design. We chose 4 flows because it gives
the highest partition power, which sets the partition's own drop and the
current that the top's grid carries to each copy, and keeps more entries
staged. The window opens 24 cycles after polls and invalidates start, when
the first rollback words and responses are coming out, and 600 cycles takes
the block from 640 staged entries to about 210. A 1000-cycle window reaches
ports that run empty and draws less (86.24 mW). We did not try windows shorter
than 600 cycles, nor flows placed in fewer partitions: with a flow in one
partition the rollback words come from one read port, on which polls go
first, so rollback would fall to a word every second cycle (interface
specification, Requests that meet).

Where the design bounds a figure below the ideal (interface specification,
Latency and throughput, and Requests that meet):

* polls: 0.937 a lane, not 1. The poll readies fall for a cycle when a
  rollback read that waited is due, and the read port serves polls first.
* data responses: every accepted poll of the window returned a descriptor;
  responses come on either lane, so lane 1 carries fewer (0.902).
* rollback: 0.858 words a cycle, not 1. The first word of an invalidate comes
  19 to 21 cycles after its acceptance and the next invalidate is accepted
  two cycles after the last word (``inv_ready`` high in cycle L+2), so an
  invalidate of N words takes about N + 22 cycles.
* invalidates: 0.007 a cycle, one every N + 22 cycles. An invalidate that
  matched nothing would still hold ``inv_ready`` low for 12 cycles, so the
  virus invalidates only flows with staged entries.

.. list-table:: The virus beside the former virus and the sustained run (bench figures over each run's window)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - virus, sized merge (run 39)
     - virus, release 1.1 (run 28)
     - former virus (runs 19 and 20)
     - sustained
   * - staged entries, mean
     - 404.6
     - 419.6
     - 50.2
     - 330.0
   * - data responses a cycle, lanes 0 and 1
     - 0.965, 0.895
     - 0.967, 0.902
     - 0.985, 0.977
     - 1.000, 1.000
   * - rollback words a cycle
     - 0.875
     - 0.858
     - 0.031
     - 0
   * - invalidates a cycle
     - 0.008
     - 0.007
     - 0.060
     - 0
   * - matched entries per invalidate
     - 90.2
     - 99.0
     - 0.7
     - none
   * - fill-bus toggle rate, both lanes
     - 0.984
     - 0.984
     - 0.984
     - 0.391
   * - window
     - 600 cycles, block staged full
     - 600 cycles, block staged full
     - 1000 cycles, from an empty block
     - 1000 cycles, half of every port staged

With the sized merge (Rollback merge) a word passes a node in one cycle
instead of two, so each invalidate finishes sooner, more invalidates fit the
window with fewer matched entries each, and rollback runs at 0.875 words a
cycle. The bullets above give release 1.1's figures.

The former virus's figures come from its bench run at commit ``f156e85`` with
this bench's window counters added (run 27); the former bench printed only the
lane, invalidate and toggle rates, which agree.

Power and IR as built
---------------------

Our own power check (``make power-compare``) runs the ``+test=virus`` and
``+test=sustained`` bench runs on the RTL for activity over each run's window
and reports power at the typical corner on the final netlists and parasitics,
with the top's own power split by unit. Each SRAM counts at 1.5 mW. Every
figure in this section rests on that figure and on the typical-only SRAM
model, so all of them are estimates.

.. list-table:: Power at the typical corner, virus and sustained (``make power-compare``; run 38, release 1.1 in run 30)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - level or unit
     - virus
     - sustained
     - virus at release 1.1
     - sustained at release 1.1
   * - top's own cells
     - 16.48 mW
     - 9.29 mW
     - 22.39 mW
     - 11.82 mW
   * - of which the rollback merge
     - 2.52 mW
     - 0.05 mW
     - 6.95 mW
     - 1.53 mW
   * - of which the clock tree's buffers
     - 1.77 mW
     - 1.37 mW
     - 2.70 mW
     - 2.23 mW
   * - of which the cells driving the copies' pins
     - 8.41 mW
     - 4.55 mW
     - 8.95 mW
     - 4.82 mW
   * - each partition, SRAMs included
     - 7.81 to 7.88 mW
     - 7.65 to 7.71 mW
     - 8.15 to 8.23 mW
     - 7.99 to 8.09 mW
   * - whole design
     - 79.25 mW
     - 70.67 mW
     - 87.93 mW
     - 76.13 mW

The merge's sustained power fell to almost nothing, since its registers are
clocked only when a word moves, where the release 1.1 merge clocked its node
output registers every cycle. The largest unit is the repeaters and logic
that drive the partitions' inputs, the fill lanes above all.

The sign-off's own power, which simulates the final netlists, is 7.38 mW for
the partition (run 39, 7.57 mW at release 1.1) and 74.02 mW for the top with
each copy at 7.38 mW (run 40, 14.98 mW the top's own; 79.37 and 18.81 mW at
release 1.1).

The sign-off's IR check of the partition, fed at the via-stack landing
points of the top's stacks, gives 0.446% on VDD and 0.246% on VSS at virus
power (run 39; 0.714% and 0.577% at release 1.1), both at clock buffers by the
register files, against its 1.0% share. The narrower partition takes 120 VDD
feed points from the top's stacks where it took 110. At the top, with each
copy drawing its 7.38 mW, it gives 1.093% on VDD and 0.721% on VSS (run 40;
1.161% and 1.060% at release 1.1), both at the copies' supply nodes, against
1.4%. The first grid missed on VSS at 2.16% in the west strip, and the cause
and three attempts are in the run records (runs 15 to 17). The tag arrays and
the SRAM edges do not concentrate the drop (``doc/ir_top_VDD.png``,
``doc/ir_top_VSS.png``, ``doc/ir_part_VDD.png``). No own cell of the top lies
within 50 um of the fuse-bank keep-out any more; the nearest, 60 um away,
drop 0.240% on VDD and 0.236% on VSS (``make ir-places IR_FUSE_BAND=100``).
Neither grid was changed for release 1.2; the top's was placed again on the
narrower outline by the same script.

The project's own check ``make ir-copies`` adds, for each copy and rail, the
top's drop at the copy's supply node to the partition's own worst drop. The
worst sum is 1.539% at virus power and 1.924% at 1.25 times (``u_part7``,
VDD), against 3% (runs 39 and 40; 2.345% at release 1.1).

SRAM power and cell flavours
----------------------------

* Each SRAM counts 1.5 mW for IR, with both ports active, 24 mW for the
  block. The kit's Liberty for the 64-word macro gives 1.345 pJ on each edge
  of both clocks, about 5 mW at 900 MHz, which the power check would add to the
  1.5 mW. The flow therefore builds a run-time copy of the macro's Liberty
  with timing unchanged and internal and leakage power set to zero, so that
  1.5 mW is the macro's whole power.
* LVT is the main flavour. SLVT is allowed for timing repair up to 25% of the
  cells at each level, and the floorplan check reports the share.

Test
====

Scan
----

* Full scan with ``SDFHx1``, whose output is inverting, so every chain inverts
  once per flop and the shift simulation expects that parity.
* Resets are synchronous, so no reset needs test control.
* Each partition has 4 chains of 985 or 986 flops, 3,943 in all (run 31).
  The top connects them to ``scan_in`` and ``scan_out`` and adds its own
  ``core_clk`` chain of 3,541 flops and ``apb_clk`` chain of 86 (run 38).
  The top's core chain sets the shift time, about 35 us per load at
  100 MHz.
* Scan flops are swapped in after the floorplan and chains are stitched by
  location after a first global placement. No chain crosses a clock domain or
  ends on a synchronizer's first stage.
* At the top, chains 32 and 33 are stitched again after the clock tree, in
  groups by clock leaf. This cut the top's hold buffers from 7,900 to 2,461
  (Runs, section Top at ten entries).
* ``scan_en`` gets a buffer tree, and every clock gate takes its test enable
  from ``scan_en``.

Memory BIST
-----------

Each partition runs March C- on both SRAMs at once: up(w0), up(r0,w1),
up(r1,w0), down(r0,w1), down(r1,w0), up(r0), where 0 is all zeros and 1 all
ones, one operation per cycle over every SRAM address. That is 10 x 128 =
1,280 cycles per run with the 128-word SRAM, whose 48 words above slot 79 are
tested too. The BIST multiplexers in ``dpc_sram``
select the engine while ``bist_mode`` is 1. The top starts, holds, checks and
reports as the interface specification (section Memory BIST) states, with a
settle time of 16 cycles.

Verification
============

The interface specification and a reference model come before the RTL. The
testbench is written from the specification, by an engineer other than the
RTL's author, and uses the reference model as its scoreboard. It checks every
response, rollback word and credit against the model, the interface rules on
the scheduler's side, the latency bounds on every transfer, and that the two
fill readies and the two poll readies are always equal.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 28 72

   * - run
     - covers
   * - ``+test=sustained``
     - both fill lanes and both poll lanes to different partitions every
       cycle, then a drain of 32 or more entries over several partitions with
       polls going on to other partitions. Prints the throughput figures
   * - ``+test=virus``
     - the power virus (section Power virus): every port staged full, then
       both fill lanes full of alternating data, both poll lanes on ports with
       entries, and invalidates of 160-entry flows over all partitions as fast
       as they are accepted, with rollback at up to a word a cycle. Its
       window's activity drives the power and IR checks, and it prints the
       window's figures
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - random traffic of every kind against the reference model
   * - ``+test=order``
     - directed order cases (R1, R4, R6, R13 of the Design review)
   * - ``+test=depth``
     - order-list depth: in 20 rounds a port's first staged entry sits at
       each list position from 9 down to 0 behind entries of one flow that
       rolls back, while other ports hold staged entries ahead of that flow
   * - ``+test=contention``
     - read-port and lane contention, a drain under continuous polls with
       its bound asserted (R2, R3, R12)
   * - ``+test=credits``
     - enable after reset, disable with entries staged, re-enable, raised and
       lowered watermarks (R5)
   * - ``+test=reset``
     - each reset alone in mid-traffic, both together, each at its minimum
       length, from a random start state, in each cycle of an APB crossing,
       and an access in the first cycle after each reset (R7)
   * - ``+test=mbist``
     - a full run, refused starts with entries staged, draining with rollback
       credits withheld, and with a fill in flight (R8, R14)
   * - ``+test=apb``
     - register map, reset values, refused writes and unmapped addresses
   * - ``+test=mbist_fault`` (``make bist-fault``)
     - stuck-at-1 and stuck-at-0 cells planted in the register file models
       of partitions 5, 0 and 7, at the first and last address: the failing
       partitions' bits in ``BIST_FAIL``, the result held during the next
       run, cleared by a core reset, then a clean run. The hook
       (``tb/dpc_sram_fault.sv``) binds into the macro models, which the
       sign-off bench may not reach into, so this run is the project's own
       and is not in the sign-off bench's list

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All
runs together take less than 40 s.

.. list-table:: Figures
   :header-rows: 1
   :widths: 30 40 30

   * - figure
     - run
     - goal
   * - ``sustained_fill_rate``
     - ``+test=sustained``
     - at least 2.0
   * - ``sustained_response_rate``
     - ``+test=sustained``
     - at least 2.0
   * - ``rollback_rate``
     - ``+test=sustained``
     - at least 1.0
   * - ``poll_latency``
     - every run that polls
     - at most 8
   * - ``inv_latency``
     - every run that invalidates
     - at most 4

The figures are defined in the interface specification (section Figures
measured at the ports). Their measured values go into the run records.

Further checks:

* Two protocol models, run by ``make model`` outside CI. One covers the
  messages (fill, poll, invalidate, rollback, credits) at 2 partitions, 2
  ports, 2 entries and 2 flows, and one covers the partition pipeline cycle by
  cycle with the skid, epoch, read-port arbiter and search. They check
  ownership, data, order and deadlock, and each counterexample becomes a test.
* The bench on the synthesized and final netlists, which also runs memory
  BIST on the final netlist.
* A scan shift simulation through every chain of the final netlists, and a
  four-state simulation in which no control output is unknown after reset.
* Equivalence of each netlist with the RTL.
* Timing across the hierarchy, flat, at SS and FF in every mode.
* The virus's power against the sustained run's, and the virus IR at both
  levels before and after the grid changes.
* Floorplan checks. The partition's runs in CI (utilization, pin sides, macro
  orientation, chains, routing layers, SLVT share). The top's
  (``make top-floorplan-check``) holds the channels, keep-out, pin sides, the
  partition column, layers and SLVT share, and the stack check of the top flow
  compares the stack positions of all eight copies.
* Coverage of at least 90% of lines and branches, and mutants, which the bench
  must catch.

Status of verification
----------------------

RTL freeze is declared at commit ``9c6d3d5`` (ten entries per port), the last
change to ``rtl/``. At the whole sign-off of run 9, coverage was 99.4% of lines
and 99.2% of branches in the partition and 99.7% and 99.6% at the top, and CI
runs coverage and mutants at both levels. The only lines not covered are the
BIST fail branch (``dpc_mbist.sv``, lines 115 and 116), which only the
stuck-cell run reaches, and that run is outside the sign-off bench's list and
so outside its coverage. The sign-off runs of run 11 give the same figures.
From the freeze on, an
RTL change needs a reason from a report, a review or a failing test, and is
recorded in ``runs/``. The checks above stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - status
   * - bench, eleven runs (``make bench``)
     - every run passes at both levels
   * - stuck-cell BIST run (``make bist-fault``)
     - passes on the RTL; its self-test on a BIST copy whose fail flag is
       never set ends ``BENCH FAIL``. Both in CI
   * - mutants
     - the bench catches 26 of 30 and 17 of 20 at the top, 30 of 30 and 18
       of 20 in the partition (CI's function runs of run 11; before the
       depth run 26 and 14, 27 and 15)
   * - protocol models (``make model``)
     - both pass. The message model explores 3.0 M states in 134 s and the
       pipeline model 3.26 M in 194 s, and each of seven deliberate variants
       is caught (Protocol models, section Bug variants)
   * - coverage
     - passes at both levels (run 9), in CI
   * - flat timing, power and partition IR
     - run, see Timing as built and Power and IR as built. The top's IR
       misses on VSS (2.16%, run 11)

We judge that the surviving mutants change nothing at the ports. This rests on
reasoning about each one, not on a proof:

* the order list's append held at 1 above the count
* the order list not cleared in reset
* lost resets of the rollback pick's valid flags, whose inputs are reset
  within two cycles
* the APB request capture condition inverted, which a compliant master never
  exposes
* the fill data register's enable held at 1, which only loads write data while
  the write enable is low
* BIST running held at 1 after the march
* the reset value of the core reset's synchronizer into ``apb_clk``, because a
  repeated access is idempotent

The two gaps that stood at the ports are closed by new runs: the staged-slot
lookup at order-list positions 8 and 9 by ``+test=depth``, and the BIST fail
path by ``+test=mbist_fault``. The second is the project's own run, not the
sign-off bench's, so the sign-off's coverage and mutants do not see it.
