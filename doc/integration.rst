===============================
Thrasher-DPC integration notes
===============================

Thrasher-DPC is the dequeue prefetch cache of the queue manager. It sits between the scheduler on the west
and the consumer mesh stop on the east, stages descriptors for 64 consumer ports and returns a flow's
staged entries to the scheduler on an invalidate. The block ``thrasher_dpc`` is built in ASAP7 and holds
eight placed copies of one hardened partition, ``dpc_part`` (``u_part0`` to ``u_part7``, eight ports and
two ``fakeregfile_128x64`` register files each), under a top level that distributes fills and polls,
merges responses and rollback words and holds the APB registers. ``core_clk`` runs at 900 MHz
(1.111 ns) and ``apb_clk`` at 100 MHz (10 ns).

These notes give the chip team what it needs to place, supply, time and test the block. What the block
does at its ports is specified in the Thrasher-DPC interface specification, and its structure, floorplan
and clocking in the Thrasher-DPC plan. Run numbers refer to the run table and records in Runs.

Both levels pass their whole sign-off on the virus of the plan (section Power virus): the partition in
run 28 and the top in run 29, each SIGNOFF PASS with no pending row, and both again with ``--release``
from a clean checkout (run 30, release 1.1). The top stands on the grid of runs 15 to 17 and the hold ECO
of run 19, and places the partition's tap master since run 26. Its setup is +53.1 ps at SS and its hold
+9.1 ps at FF in every mode, its IR 1.16% on VDD and 1.06% on VSS at virus power. Flat timing over both
levels gives +27.5 ps setup and +5.1 ps hold (``make flat-timing``, runs 29 and 30), and the end-to-end drop is at most 2.345% at 1.25 times virus power
in every copy. The known weaknesses are listed at the end.

Ports and budgets
=================

All ports except the APB ports are synchronous to the rising edge of ``core_clk``, and all outputs
come from registers. Pins sit on the side of their interface.

.. list-table:: Ports by side
   :header-rows: 1
   :widths: 10 30 8 10 42

   * - side
     - port
     - dir
     - width
     - use
   * - west
     - ``fill0_valid``, ``fill1_valid``
     - in
     - 1
     - a fill on the lane
   * - west
     - ``fill0_ready``, ``fill1_ready``
     - out
     - 1
     - one registered signal, so both lanes accept or stall together
   * - west
     - ``fill0_port``, ``fill1_port``
     - in
     - 6
     - consumer port of the fill
   * - west
     - ``fill0_tag``, ``fill1_tag``
     - in
     - 30
     - flow, queue, priority and sequence number
   * - west
     - ``fill0_data``, ``fill1_data``
     - in
     - 128
     - descriptor
   * - west
     - ``fill_credit``
     - out
     - 64
     - one fill credit for port p in each cycle that bit p is high
   * - west
     - ``inv_valid``, ``inv_ready``
     - in, out
     - 1
     - invalidate handshake
   * - west
     - ``inv_flow``, ``inv_queue``, ``inv_prio``
     - in
     - 11, 6, 3
     - key to match and the new priority of the rollback words
   * - west
     - ``rb_valid``, ``rb_data``
     - out
     - 1, 158
     - rollback word, sent only against a rollback credit
   * - west
     - ``rb_credit``
     - in
     - 1
     - one rollback credit back per cycle high (8 after a core reset)
   * - east
     - ``poll0_valid``, ``poll1_valid``
     - in
     - 1
     - a poll on the lane
   * - east
     - ``poll0_ready``, ``poll1_ready``
     - out
     - 1
     - one registered signal
   * - east
     - ``poll0_port``, ``poll1_port``
     - in
     - 6
     - consumer port polled
   * - east
     - ``rsp0_valid``, ``rsp1_valid``
     - out
     - 1
     - response, with no back pressure
   * - east
     - ``rsp0_empty``, ``rsp1_empty``
     - out
     - 1
     - response without an entry
   * - east
     - ``rsp0_data``, ``rsp1_data``
     - out
     - 134
     - consumer port and descriptor
   * - south
     - ``core_clk``, ``apb_clk``
     - in
     - 1
     - clocks
   * - south
     - ``core_rst_n``, ``apb_rst_n``
     - in
     - 1
     - synchronous resets, active low
   * - south
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB control
   * - south
     - ``apb_paddr``, ``apb_pwdata``
     - in
     - 12, 32
     - byte address (bits [1:0] unused) and write data
   * - south
     - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - read data, end of access, error
   * - south
     - ``scan_en``
     - in
     - 1
     - scan shift enable, active high
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 34
     - chain inputs and outputs (see Scan)

That is 578 pins on the west edge, 288 on the east edge and 154 on the south edge. The field layouts of
tags, rollback words and responses are in the interface specification (section Fields).

Budgets
-------

The budgets are the specification's. Each is an external delay at the pin, with a minimum of 0 on all
ports, measured from the mean clock arrival at the block's port registers of that clock. In the
constraints this reference is taken by the sign-off's ``at_mean_arrival`` procedure, so the chip's
register that launches or captures a port is assumed to be clocked at the same mean arrival as the
block's registers. Inputs are driven by a ``BUFx4_ASAP7_75t_L`` and outputs loaded with 5 fF.

.. list-table:: Port budgets (max external delay, in and out)
   :header-rows: 1
   :widths: 22 36 14 14 14

   * - interface
     - ports
     - ``func``
     - ``bist``
     - ``shift``
   * - scheduler, west
     - ``fill*``, ``inv*``, ``rb_*``, and ``core_rst_n`` (pin on the south edge)
     - 445 ps
     - 445 ps
     - 4.0 ns
   * - mesh stop, east
     - ``poll*``, ``rsp*``
     - 555 ps
     - 555 ps
     - 4.0 ns
   * - APB, south
     - ``apb_*``, ``apb_rst_n`` on ``apb_clk``
     - 4.5 ns
     - 4.5 ns
     - 4.5 ns
   * - scan on ``core_clk``, south
     - ``scan_in[32:0]``, ``scan_out[32:0]``, ``scan_en``
     - 444 ps
     - 444 ps
     - 4.0 ns
   * - scan on ``apb_clk``, south
     - ``scan_in[33]``, ``scan_out[33]``, ``scan_en``
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns

The scan ports get 40% of their clock's period in every mode, which is 444 ps on ``core_clk`` in
``func`` and ``bist``. ``scan_en`` is constrained on both clocks, because it also reaches the
``apb_clk`` flops of chain 33. In ``shift`` the other ports on ``core_clk`` get 40% of the 10 ns period.

The constraints handed off are the sign-off's written copy of each mode at the slow corner. There the
budgets appear as plain delays with ``-reference_pin`` on the clock pin of one register of the block,
which stands for the mean arrival at SS. At FF that register's arrival need not be the mean, so the
fast corner's reference must be taken again before these files are used for hold at FF.

Pin placement
-------------

Each side's pins form one block. West and east pins alternate between M4 and M6, south pins between M5
and M7, each on its layer's tracks.

* West pins are centred on the merge height (269.46 um) at a step of 0.192 um, which spreads the 578
  pins over about 111 um (run 17).
* East pins are centred on the merge height at a step of 0.096 um.
* South pins are centred on the partition column (x = 82.512 um) at a step of 0.096 um.

Rules at the ports
------------------

The block keeps its ordering only while its neighbours keep the interface rules (interface
specification, section Interface rules). For integration the main ones are:

* The scheduler fills port p only against a credit for p that it holds.
* The scheduler returns a rollback credit only for a word it has received, so the block never holds more
  than 8.
* The mesh stop takes all responses, since there is no ready.
* The APB master makes one access at a time.
* The scheduler and the mesh stop share ``core_rst_n`` with the block, and in a core reset drop the fill
  credits they hold, their outstanding polls and their expected rollback words.

Clocks and modes
================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 50

   * - clock
     - period
     - domain
   * - ``core_clk``
     - 1.111 ns in ``func`` and ``bist``, 10 ns in ``shift``
     - everything except the APB side of the register crossing
   * - ``apb_clk``
     - 10 ns in every mode, asynchronous to ``core_clk``
     - APB interface and its side of the crossing, scan chain 33

Setup uncertainty is 35 ps and hold uncertainty 8 ps on both clocks. Setup is timed at SS (0.63 V,
100 C) and hold at SS and FF, with a derate of 5% early and late on cells and nets. The register files
have a typical view only, so their delays get a further 10% either way and their setup and hold checks
grow by 10%.

Three modes are timed, each selected by the same constraint files through ``SIGNOFF_MODE``.

.. list-table:: Modes
   :header-rows: 1
   :widths: 10 14 14 20 42

   * - mode
     - ``core_clk``
     - ``scan_en``
     - BIST select
     - use
   * - ``func``
     - 1.111 ns
     - 0
     - 0
     - operation
   * - ``bist``
     - 1.111 ns
     - 0
     - 1
     - memory BIST at speed
   * - ``shift``
     - 10 ns
     - 1
     - free
     - scan shift, both clocks at 10 ns

The BIST select is a register, not a port. It is ``u_bist_ctrl.bist_mode`` in the top, which drives
``bist_mode`` of every partition and holds the top's fill, invalidate and poll logic in its BIST state.
The constraints hold it by case analysis on its output pin. The kit's flip-flops put out QN, so the value
set on that pin is the complement of the select (QN at 1 in ``func``, at 0 in ``bist``). A chip-level
timing run of ``bist`` must set the same value on that pin. The scan description lists it with the held
ports of each mode.

Clock tree
----------

Both clocks enter on the south edge, and the block's tree starts at the pin. The top's tree delivers
``core_clk`` to each partition's clock pin early by the partition's insertion delay, taken from its timing
view, so that the registers of both levels share one mean arrival. The flow bounds the skew among the
top's registers at 30 ps and the offset of the partitions' registers from the top's mean at 40 ps.
Over both levels the late arrivals lay within 62.1 ps of each other at SS in the flat check of run 11,
and within 58.9 ps at SS and 37.1 ps at FF in that of run 20 on the adopted layout.

Resets
======

Both resets are synchronous and active low, and both clocks must run during either reset. Neither reset
needs test control.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 14 36 36

   * - reset
     - sampled by
     - path
     - minimum low time
   * - ``core_rst_n``
     - ``core_clk``
     - pin register, a register in the south strip, a register inside each partition. The top's own
       logic gets a reset delayed by the same three stages
     - 4 ``apb_clk`` periods in whole ``core_clk`` cycles, plus 4: 40 cycles (44.4 ns) at 900 MHz, 44
       (44.0 ns) for the 1 GHz grade
   * - ``apb_rst_n``
     - ``apb_clk``
     - two stages in ``apb_clk``
     - 4 ``apb_clk`` cycles (40 ns)

Each reset is also synchronized into the other domain by a two-flop synchronizer (``dpc_sync``), to clear
that side of the register crossing. The APB side of the crossing is reset by the APB reset or the
synchronized core reset, and the core side by the core reset or the synchronized APB reset. The words
that cross (the request's address, data and direction, and the reply's read data and error) are in
neither reset, so a reset on one side cannot change a word that the other side may still take. The
registers themselves are reset by the core reset only. The minimum lengths and their derivation are in
the interface specification (section Resets, Minimum lengths).

* If ``core_rst_n`` is first sampled low at the edge that ends cycle r, the whole core is in reset from
  the edge that ends cycle r+3. From cycle r+4 all readies are low, ``fill_credit`` is 0 and no valid is
  driven. Transfers accepted in cycles r to r+3 are dropped.
* If ``core_rst_n`` is first sampled high at the edge that ends cycle s, the readies follow their rules
  from cycle s+4, so a transfer can be accepted in cycle s+4.
* A core reset disables all ports and sets all watermarks to 10. No fill credit is sent until software
  writes ``PORT_EN0`` or ``PORT_EN1``, after which each enabled port receives ``WMARK[p]`` credits in
  consecutive cycles.
* An APB access during a core reset waits with ``apb_pready`` low and is carried out on the reset values
  once the reset, as seen in ``apb_clk``, has ended.
* An APB reset alone returns the APB interface and the crossing to idle. The registers keep their values
  and the core runs on.

At power-up we expect both resets to be held low together, with both clocks running, for at least the
core reset's minimum (44.4 ns at 900 MHz), and the ports to be enabled by APB writes afterwards.

APB registers
=============

Every register is 32 bits wide at a word address, and bits not listed read 0. The registers live in
``core_clk`` flops behind a request and acknowledge crossing, so an access takes several ``apb_clk``
cycles. ``apb_pready`` comes within 16 ``apb_clk`` cycles of the setup phase when neither reset
intervenes, and a write is in force in the core when ``apb_pready`` rises for it.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``PORT_EN0``
     - RW
     - 0
     - bit p enables port p, p from 0 to 31
   * - 0x004
     - ``PORT_EN1``
     - RW
     - 0
     - bit p enables port 32+p
   * - 0x008
     - ``BIST_CTRL``
     - W
     - none
     - a write with bit 0 set starts memory BIST. A read returns ``BIST_STATUS``
   * - 0x00C
     - ``BIST_STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 done (a run has finished since the core reset), bit 2 fail (the last finished run
       found an error), bit 3 idle (from release 1.4, see Idle bit of BIST_STATUS)
   * - 0x010
     - ``BIST_FAIL``
     - R
     - 0
     - bit k set when partition k failed in the last finished run
   * - 0x100 + 4p
     - ``WMARK[p]``
     - RW
     - 10
     - bits [3:0] hold the watermark of port p, p from 0 to 63

The following accesses end with ``apb_pslverr`` = 1 and change nothing:

* a write to ``WMARK[p]`` with any of bits [31:4] set, or with a value above 10 in bits [3:0]
* a write to ``BIST_STATUS`` or ``BIST_FAIL``
* any access to an unmapped address, which also reads 0
* a refused BIST start (see below)

Idle bit of BIST_STATUS
-----------------------

From release 1.4, bit 3 of ``BIST_STATUS`` (0x00C) reads 1 when the block would pass the BIST start
check: no entry staged or draining in any partition, no fill or rollback word inside and no invalidate in
flight. A read of ``BIST_CTRL`` (0x008) returns the same word, bit 3 included. Release 1.3 read 0 in this
bit. Bits 0 to 2 and every other register are unchanged.

.. list-table:: ``BIST_STATUS`` from release 1.4
   :header-rows: 1
   :widths: 10 14 76

   * - bit
     - name
     - meaning
   * - 0
     - busy
     - a run is in progress
   * - 1
     - done
     - a run has finished since the core reset
   * - 2
     - fail
     - the last finished run found an error
   * - 3
     - idle
     - the block meets the start check's condition in the cycle in which the core takes the read

For software:

* Code that compares the whole word must now mask bit 3. After a run on an idle block the word reads
  0xA (done and idle), not 0x2, and 0x9 (busy and idle) while the run is in progress.
* The bit is a hint. A fill or invalidate accepted in the cycle before the core takes the read, or later,
  is not shown and still makes the start refused, and in the third cycle after a fill into an empty block
  the bit can still read 1. A start is therefore certain only when the scheduler sends nothing from well
  before the read until the start write completes. Right after a core reset, before any port is enabled,
  the bit reads 1.
* A fill reaches the bit two cycles after its acceptance, and the block reads idle again from the cycle
  after the response that takes its last entry, or from the cycle after ``inv_ready`` rises at the end of
  an invalidate (interface specification, section Idle bit).

For integration, the bit adds no port, no register and no timing path beyond the read multiplexer of the
register crossing. It is ``u_bist_ctrl.all_idle``, the register that the start check already samples,
into bit 3 of ``u_core_regs.ack_rdata``. The crossing's exceptions and the scan chains are as in
release 1.3.

Memory BIST
===========

Each partition runs March C- over both of its register files at once, one operation a cycle over all 128
addresses, 1,280 cycles in all (the 48 words above slot 79 are tested too). The top starts, holds, checks
and reports. The sequence is:

#. Write ``BIST_CTRL`` with bit 0 set. The write completes only once the block has decided whether to
   start.
#. Hold. ``fill0_ready``, ``fill1_ready`` and ``inv_ready`` go low for 16 cycles, so that accepted fills
   reach their partitions and issued reads finish. Polls, responses and rollback words go on.
#. Check. The start is accepted only when no entry is staged or draining in any partition, no fill or
   rollback word is inside and no invalidate is in flight. The check sees the block as a read of the idle
   bit taken at the end of the hold's fifteenth cycle would (interface specification, section Idle bit).
   Otherwise the write ends with ``apb_pslverr`` = 1 and nothing else changes.
#. Run. The write ends with ``apb_pslverr`` = 0 and ``BIST_STATUS`` reads busy. Fill and invalidate
   readies stay low, polls are answered empty and no credit is sent. A second start during a run is
   refused at once.
#. End. ``BIST_STATUS`` reads done, with its fail bit and ``BIST_FAIL`` from this run. The readies return
   and credits resume.

The fill and invalidate readies are back within 1,340 ``core_clk`` cycles of the start of the hold
(about 1.5 us). Software should poll ``BIST_STATUS`` until bit 0 is clear and then read bit 2 and
``BIST_FAIL``. The result stays until the next run finishes and is cleared by a core reset, which also
stops a run in progress. The simplest way to get an accepted start is right after a core reset, before
any port is enabled or any invalidate is sent, since the block is then idle. The register files hold
zeros after a run, which has no effect because nothing is staged.

What has been run:

* The sign-off's gate-level simulation runs memory BIST on the final netlists, and passed at both levels
  in runs 11 and 12 on the first-grid layout. The same run on the adopted top layout comes from the final
  runs.
* ``make bist-fault`` plants stuck-at-0 and stuck-at-1 cells in the register file models of partitions
  5, 0 and 7 and checks ``BIST_FAIL``, the held result and its clearing by reset. It runs on the RTL
  only, in CI, because the hook binds into the macro models, which the sign-off bench cannot reach.

Scan
====

Scan is full scan with ``SDFHx1`` flops, 34 chains in all. The top stitches the partitions' chains to its
pins and adds one chain on each clock.

.. list-table:: Chains
   :header-rows: 1
   :widths: 22 22 14 22 20

   * - chains
     - ``scan_in`` and ``scan_out`` bits
     - clock
     - flops a chain
     - run
   * - 4k to 4k+3, partition k
     - 0 to 31
     - ``core_clk``
     - 985 (chain 4k) or 986 (chains 4k+1 to 4k+3)
     - run 31
   * - top's ``core_clk`` chain
     - 32
     - ``core_clk``
     - 3,541
     - run 38
   * - top's ``apb_clk`` chain
     - 33
     - ``apb_clk``
     - 86
     - run 38

* Shift is selected by ``scan_en`` = 1 (active high), with both clocks at 10 ns and all chains shifting
  on the rising edge. Chain 32 sets the shift time, about 35 us per load at 100 MHz (116 us until release
  1.1).
* The clock gates take their test enable from ``scan_en`` and are open during shift.
* ``SDFHx1`` has only an inverting output, so each flop inverts from scan input to output. A chain
  therefore inverts end to end when its length is odd, unless the inverters on its path change that. The
  scan description of the hand-off gives each chain's inversion (chain 32 of 3,541 flops inverts). ATPG
  must take each chain's inversion and each cell's polarity from the scan description, not from the
  length.
* The 16 register files are not scanned. No chain crosses a clock domain or ends on the first stage of a
  synchronizer.
* The top's chains 32 and 33 are stitched again after the clock tree, grouped by clock leaf, which cut the
  top's hold buffers after the tree from about 7,900 to 2,461 (run 8).

``make handoff`` writes a scan description of each level (``thrasher_dpc.scan.txt`` and
``dpc_part.scan.txt``) with ``scripts/scan_description.py``. The script traces each chain through the
final netlist from its scan input to its scan output, through the partitions at the top, and holds the
result against the stitcher's chain report. It stops on a cell the netlist lacks, a chain that does not
reach its output, a wrong inversion mark, a scan cell on no chain other than a spare, or shift
constraints that leave ``scan_en`` free. The description gives:

* its source files with their checksums
* the scan cell (scan input SI, enable SE, clock CLK, inverting output QN) and the active value of
  ``scan_en``
* for each mode the held ports and register pins, with the register's state, and the clocks and periods
* each clock gate and whether ``scan_en`` opens it
* the macros and any registers left unscanned
* the spare flops (``spare_*``), which are on no chain: their clock, data, scan input and scan enable are
  tied low, so they never shift, capture or reset, and their outputs are open
* for each chain its pins, clock, edge, length, inversion, buffer and inverter counts and the partition
  chain it passes through, then every cell in shift order with its polarity

The order in the description is the netlist's. Chains 32 and 33 of the top are stitched again by clock
leaf after the tree, and the script holds them against that reorder's report, whose order must equal the
netlist's exactly (the adopted layout gives 0 differing positions). The other chains are held against the
stitcher's report.

``make scan-check`` simulates a shift through all chains of the final netlists. It gave SCAN PASS on the
partition's 4 chains and the top's 34 in run 12, on the first-grid layout, and again in run 20 on the
adopted layout.

Power
=====

Bumps
-----

The block takes VDD and VSS bumps at 50 um pitch for each rail, 16 um pads, 32 of each and 64 in all. The
supply is 0.7 V.

.. list-table:: Bump arrays
   :header-rows: 1
   :widths: 10 22 22 46

   * - net
     - columns (x, um)
     - first row (y, um)
     - rows
   * - VDD
     - 10, 60, 110
     - 12.5
     - every 50 um, 11 rows at x = 10 and 60, 10 at x = 110
   * - VSS
     - 15, 65, 115
     - 37.5
     - every 50 um, 11 rows at x = 15 and 65, 10 at x = 115

The VSS array is offset from the VDD array by 5 um in x and 25 um in y. This puts one column of each net
(x = 10 and 15 um) over the west strip, which draws most of the top's power outside the partitions
(run 15). The top row of the east columns is left out, so that no pad lies over the fuse-bank keep-out.
The bumps land on the M9 straps of their net, and the feed points used for IR lie along the strap under
each pad every 2 um.

Grid
----

.. list-table:: Supply grid
   :header-rows: 1
   :widths: 12 16 14 18 40

   * - level
     - layer
     - width
     - pitch, each net
     - notes
   * - partition
     - M1, M2 rails
     - 0.018 um
     - each row
     -
   * - partition
     - M5 vertical
     - 0.12 um
     - 5.4 um
     - with an M5 grid every 2.16 um over each register file
   * - partition
     - M6 horizontal
     - 0.288 um
     - 5.4 um
     - the partition's supply pins
   * - top
     - M1, M2 rails
     - 0.018 um
     - each row
     - strips and channels
   * - top
     - M5 vertical
     - 0.12 um
     - 2.7 um
     - strips only, so that no cell is more than 1.35 um of rail from a strap of its net (run 16)
   * - top
     - M8 horizontal
     - 0.96 um
     - once a net per partition pitch
     - in the gaps between the partition's M6 pins, VDD and VSS in turn, laid out from each partition's
       origin. Two local VSS straps in each pitch over the strips by the channels (run 15). Gaps between
       the strips' and the partitions' straps are bridged on M8
   * - top
     - M9 vertical
     - 1.6 um
     - 10 um
     - VSS and VDD alternating every 5 um. The bumps land here, and the abstract's supply pins are these
       straps

Via stacks from M9 land on the partitions' M6 pins where the straps cross them. Because the M8 pattern
repeats once per partition pitch (62.64 um), each copy sees the same 231 landing points (110 VDD,
121 VSS), which the stack check of the top flow compares over all eight copies (run 8). The M8 straps
are narrower than 1 um because wider M8 needs 1 um of space beside it, more than the gaps between the
pins leave.
Signal routing uses M1 to M6 in the partition and M1 to M7 at the top, so M8 and M9 hold supply only.

Power figures
-------------

All power figures rest on the register files' typical-only model, with each register file counted at
1.5 mW and its Liberty power zeroed, so all of them are estimates. The virus is the bench run
``+test=virus`` at the typical corner in ``func``, over its 600-cycle activity window, in which every
port starts full and fills, polls, invalidates and rollback all run (the plan, section Power virus). The
former virus of release 1.0 ran over 1,000 cycles of a nearly empty block with almost no rollback.

.. list-table:: Power at virus activity at 900 MHz, release 1.6 (release 1.4 in brackets)
   :header-rows: 1
   :widths: 44 20 36

   * - figure
     - value
     - source
   * - partition, register files included
     - 7.418 mW (7.418 mW)
     - sign-off power, run 94 (run 60)
   * - each copy as counted in the top's power and IR
     - 7.42 mW (7.42 mW)
     - top sign-off configuration: run 49's 7.418 mW rounded up
   * - top with the eight copies at that figure
     - 74.29 mW, 14.93 mW the top's own (74.34 and 14.98 mW)
     - sign-off power, run 94 (run 61)
   * - whole block, virus against sustained
     - 79.65 mW against 70.79 mW, 1.125 (79.68 against 70.95 mW)
     - ``make power-compare``, run 97 (run 62)
   * - top's own cells, virus against sustained
     - 16.44 mW against 9.20 mW, 1.788 (16.44 against 9.26 mW)
     - ``make power-compare``, run 97 (run 62)

.. list-table:: Power at virus activity, release 1.2 (release 1.1 in brackets)
   :header-rows: 1
   :widths: 44 20 36

   * - figure
     - value
     - source
   * - partition, register files included
     - 7.384 mW (7.570 mW)
     - sign-off power, run 39 (run 28)
   * - each copy as counted in the top's IR
     - 7.38 mW (7.57 mW)
     - top sign-off configuration, from run 39
   * - top with the eight copies at 7.38 mW each
     - 74.02 mW, 14.98 mW the top's own (79.37 and 18.81 mW)
     - sign-off power, run 40 (run 29)
   * - whole block, virus against sustained
     - 79.25 mW against 70.67 mW, 1.121 (87.93 against 76.13 mW)
     - ``make power-compare``, run 38 (run 27)
   * - top's own cells, virus against sustained
     - 16.48 mW against 9.29 mW, 1.77 (22.39 against 11.82 mW)
     - ``make power-compare``, run 38 (run 27)
   * - rollback merge, virus against sustained
     - 2.52 mW against 0.05 mW (6.95 against 1.53 mW)
     - ``make power-compare``, unit table, run 38 (release 1.1's build)
   * - each partition, virus against sustained
     - 7.81 to 7.88 mW against 7.65 to 7.71 mW (8.15 to 8.23 against 7.99 to 8.09 mW)
     - ``make power-compare``, run 38 (run 27)

``make power-compare`` propagates the RTL run's register activity through the final netlists, while the
sign-off simulates the final netlist, so the two differ by about 0.5 mW a partition. The top's own power is
1.77 times the sustained run's, while each partition's is 1.02 times: each partition takes a quarter of the
block's fills and polls in both runs, and its two register files count a fixed 3 mW. The top's own power
by unit is in the plan (section Power and IR as built).

IR drop
-------

The specification's target is 3% static drop on each rail at 1.25 times the virus power. Static drop is
linear in current, so this is 2.4% (16.8 mV) at virus power, and the drops of the two levels add. We share
it as follows.

.. list-table:: IR split at virus power
   :header-rows: 1
   :widths: 16 22 62

   * - level
     - limit
     - path
   * - partition
     - 1.0% (7.0 mV)
     - from the via-stack landing points on its M6 pins to every cell and register file
   * - top
     - 1.4% (9.8 mV)
     - from the bumps through M9, M8 and the stacks to the landing points, and the top's own cells

The partition's IR run is fed only at the landing points of the top's stacks, so the drop along M6
between stacks is counted in the partition's share.

.. list-table:: IR results at virus power
   :header-rows: 1
   :widths: 26 16 16 42

   * - level and layout
     - VDD
     - VSS
     - run and how judged
   * - partition
     - 0.714% (5.0 mV)
     - 0.577% (4.04 mV)
     - run 14, whole sign-off, passes. Worst at the register files' clock buffers
   * - top, first grid
     - 1.29%
     - 2.16% (fails)
     - run 11, whole sign-off. The copies drew no current from the top's grid
   * - top, run 15
     - 1.77% (fails)
     - 1.36%
     - IR check alone on a scratch configuration
   * - top, run 16
     - 1.15%
     - 1.05%
     - IR check alone on a scratch configuration
   * - top, run 17 (adopted)
     - 1.15%
     - 1.05%
     - IR check alone on a scratch configuration
   * - top, adopted layout after the ECO
     - 1.151% (8.06 mV)
     - 1.051% (7.36 mV)
     - run 19, whole sign-off, passes. Worst at the copies' supply nodes (``u_part7``, ``u_part1``)
   * - partition, clock buffers off the rail ends
     - 0.288% and 0.328%
     - 0.367% and 0.366%
     - runs 22 and 23, IR check alone. Not adopted (see below)
   * - partition, new virus
     - 0.714% (5.0 mV)
     - 0.577% (4.04 mV)
     - run 28, whole sign-off, passes. The drop did not move
   * - top, new virus, each copy at 7.57 mW
     - 1.16% (8.13 mV)
     - 1.06% (7.42 mV)
     - run 29, whole sign-off, passes. Worst at the copies' supply nodes (``u_part7``, ``u_part1``); the fuse-bank corner 0.346% and 0.140%
   * - partition, release 1.2 (111.456 um wide, no rollback output register)
     - 0.446% (3.12 mV)
     - 0.246% (1.72 mV)
     - run 39, whole sign-off, passes. Worst at clock buffers by the register files
   * - top, release 1.2 (146.88 um die), each copy at 7.38 mW
     - 1.093% (7.65 mV)
     - 0.721% (5.05 mV)
     - run 40, whole sign-off, passes. Worst at the copies' supply nodes (``u_part7``, ``u_part1``); no own cell within 50 um of the fuse bank, the nearest (60 um) at 0.240% and 0.236%

From run 15 on the top counts each copy at its virus power (7.51 mW, and 7.57 mW on the new virus from run 29), and from run 16 the worst top drop lies at the copies'
own supply nodes, where that current is drawn. The worst top cell in run 17 drops 4.57 mV on VDD and
4.19 mV on VSS. The run records (Runs, section Top IR: cause, and three attempts) give the cause of the
run 11 miss and each change. Adding the worst figures of both levels, which need not fall in one copy,
gives at most 1.86% on VDD and 1.63% on VSS at virus power (runs 14 and 17), against 2.4%. This is a bound
built from a scratch IR run at the top, not a sign-off result.

The end-to-end drop in each copy is the top's drop at that copy plus the partition's worst drop, per rail,
at virus power and at 1.25 times, and ``make ir-copies`` prints it as a table.

.. note::

   At release 1.2 (runs 39 and 40) the worst row is ``u_part7`` VDD, 10.78 mV (1.539%) at virus power and
   1.924% at 1.25 times (16 of 16 rows PASS).
   On the new virus at release 1.1 (runs 28 and 29) ``make ir-copies`` gives every copy and rail within 3%: the worst row is ``u_part7`` VDD, 13.13 mV (1.876%) at virus power and 2.345% at 1.25 times, and the best ``u_part7`` VSS at 1.930% at 1.25 times (16 of 16 rows PASS).
   On the former virus (runs 14 and 19) the worst row was ``u_part7`` VDD, 13.06 mV (1.865%) at virus
   power and 2.331% at 1.25 times.

Floorplan
=========

The block is a rectangle of 146.88 x 570.24 um (155.52 x 570.24 um until release 1.1, unchanged at release
1.3 while the partition grew 1.296 um wider for its spare cells). The partitions stand in one column, all in R0, with
their west edges toward the scheduler and their east edges toward the mesh stop. Fill, invalidate,
credit and rollback traffic runs vertically in a west strip, and poll and response traffic in an east
strip, because M8 over the partitions carries supply.

.. list-table:: Outline
   :header-rows: 1
   :widths: 26 22 52

   * - item
     - size
     - contents
   * - die
     - 146.88 x 570.24 um
     - 19.008 + 112.752 + 15.12 wide, 21.6 + 7 x 62.64 + 57.24 + 52.92 high
   * - partition
     - 112.752 x 57.24 um
     - eight copies at a pitch of 62.64 um
   * - channel
     - 5.4 um
     - between copies, against the specification's 10 um
   * - west strip
     - 19.008 um
     - fill distribution, invalidate, rollback merge, credits, scheduler pins
   * - east strip
     - 15.12 um (16.416 um until release 1.2)
     - poll router, response merge, mesh-stop pins
   * - south strip
     - 21.6 um
     - APB, register file, BIST control, reset pipeline, clock, reset and scan pins
   * - north band
     - 52.92 um
     - the fuse-bank keep-out, with top logic and repeaters west of it

.. list-table:: Partition placement (lower left corner)
   :header-rows: 1
   :widths: 20 20 20 40

   * - instance
     - x, um
     - y, um
     - ports
   * - ``u_part0``
     - 19.008
     - 21.6
     - 0 to 7
   * - ``u_part1``
     - 19.008
     - 84.24
     - 8 to 15
   * - ``u_part2``
     - 19.008
     - 146.88
     - 16 to 23
   * - ``u_part3``
     - 19.008
     - 209.52
     - 24 to 31
   * - ``u_part4``
     - 19.008
     - 272.16
     - 32 to 39
   * - ``u_part5``
     - 19.008
     - 334.8
     - 40 to 47
   * - ``u_part6``
     - 19.008
     - 397.44
     - 48 to 55
   * - ``u_part7``
     - 19.008
     - 460.08
     - 56 to 63

The fuse bank takes a keep-out 50 um square at the northeast corner, from (96.88, 520.24) to
(146.88, 570.24) um. It holds no cells, no routing on M1 to M7 and no bumps, because the fuse bank has its
own supply. The keep-out starts 2.92 um above ``u_part7``, and both strips end at the north band, so the
east strip does not enter it. The keep-out blocks M1 to M7 only, and the top's M8 and M9 supply straps
pass over it. The floorplan check (``make top-floorplan-check``) holds the channels, keep-out, pin sides,
partition column, layers and SLVT share, and passed on run 11, on the layout of release 1.1 (run 20)
and on that of release 1.2 (run 38; SLVT 2.0% of the top's cells and 8.0% of the partition's).

Timing exceptions
=================

The constraints contain no multicycle path and no false path inside one clock. The only exceptions are
on the register crossing between the two asynchronous clocks, at the top.

.. list-table:: Exceptions in the top's constraints
   :header-rows: 1
   :widths: 30 35 35

   * - exception
     - reason
     - proof
   * - ``set_max_delay 1000`` with ``-ignore_clock_latency``, ``apb_clk`` to ``core_clk`` and
       ``core_clk`` to ``apb_clk``
     - The clocks are asynchronous. Request, acknowledge and both resets cross through two-flop
       synchronizers, and the address, write data, read data and error are held by their sending side
       while the handshake runs. The bound keeps each crossing path under one ``core_clk`` period.
     - Each side samples a held word only after a flag that crossed two synchronizer stages, at least
       two ``core_clk`` periods after the word was loaded, so one period leaves at least a full period
       of margin. The sign-off's crossing check passes on the declared crossings (run 11), and
       ``+test=reset`` applies each reset in each cycle of a crossing.
   * - ``set_false_path -hold`` on the same two clock pairs
     - Hold has no meaning between unrelated edges. The max delay stays in force.
     - Between asynchronous clocks, and no path inside one clock is cut.

Case analysis selects the modes (see Clocks and modes) and is not an exception. The partition's
constraints have one clock and no exception.

The layout flow alone frees ``scan_en`` and the BIST select register from their case analysis and cuts
setup from them, so that hold on the shift and BIST paths is repaired together with the functional
paths. Both are static in every mode, and ``scan_en``'s input delay on ``apb_clk`` would otherwise count
as a crossing into all ``core_clk`` registers. The sign-off times each mode with the values held, so this
cut does not reach a sign-off result, and the top's timing views restore ``scan_en``'s setup.

Timing results
==============

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 28

   * - check
     - setup at SS
     - hold at FF
     - run
   * - partition, whole sign-off, every mode
     - +15.6 ps
     - +9.1 ps
     - run 14, SIGNOFF PASS
   * - top, the flow's reports, ``func`` only, adopted grid
     - +27.5 ps
     - +7.3 ps
     - run 17
   * - top, whole sign-off, every mode, adopted grid after the ECO
     - +53.1 ps
     - +9.1 ps
     - runs 19 and 20
   * - flat check over both levels, every mode, after the ECO
     - +27.5 ps
     - +5.1 ps
     - run 20 (``make flat-timing``)
   * - flat check over both levels, adopted grid, before the ECO
     - not recorded
     - 11 inputs under 5 ps, worst -3.6 ps
     - run 18 (``make flat-timing``)
   * - top, whole sign-off, first grid
     - +55.9 ps
     - +12.1 ps
     - run 11
   * - flat check, first grid
     - +56.5 ps
     - +9.7 ps
     - run 11

Hold at FF stays under the 10 ps margin that we wanted to keep, in the partition and in the adopted top.
No limit is missed by it. Each slack on a path to or from a register file rests on its typical-only view
and is an estimate.

The 1 GHz grade
===============

The 1 GHz grade (sign-off configurations ``dpc_part_1g`` and ``thrasher_dpc_1g``) is the same RTL, outline,
pins and bumps as the 900 MHz grade, laid out at a ``core_clk`` period of 1.000 ns in ``func`` and ``bist``.
It drops in for the 900 MHz grade: the partition's abstract equals release 1.4's (outline, every pin and the
obstructions, ``make abstract-compare``), and the die (146.88 x 570.24 um), the copies' positions, the strips,
channels, fuse keep-out, bumps, port pins and the M8 and M9 grid are unchanged. The grade's views are in
``views/dpc_part_1g`` and ``views/thrasher_dpc_1g``, and ``make handoff GRADE=1g`` writes its hand-off folder
(``build/1g/handoff``) with the same files as the 900 MHz grade's.

What differs for integration:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 900 MHz (release 1.6)
     - 1 GHz (release 1.6)
   * - ``core_clk`` period in ``func`` and ``bist``
     - 1.111 ns
     - 1.000 ns
   * - scan port budget in ``func`` and ``bist`` (40% of the period)
     - 444 ps
     - 400 ps
   * - virus power of a partition copy (its sign-off)
     - 7.418 mW (run 49)
     - 8.626 mW (run 78)
   * - virus power of the block, copies counted at that figure rounded up
     - 74.29 mW (run 94)
     - 85.89 mW (run 96)
   * - partition clock tree in its SS / FF views, latest sink (max clock-tree path, rising, 20 ps at the
       clock pin)
     - 181.0 / 107.8 ps
     - 170.5 / 106.5 ps
   * - the same, earliest sink (min clock-tree path)
     - 135.1 / 82.3 ps
     - 85.6 / 54.0 ps, the register files
   * - ``core_rst_n`` minimum
     - 40 ``core_clk`` cycles
     - 44 ``core_clk`` cycles
   * - last ``apb_pready`` of an access carried out before a core reset
     - within 36 ``core_clk`` cycles
     - within 40 ``core_clk`` cycles
   * - ``apb_prdata`` and ``apb_pslverr`` cleared by a core reset
     - by 38 ``core_clk`` cycles
     - by 42 ``core_clk`` cycles

The crossing figures and their rules are in the interface specification (section Crossing timing at each
grade). The partition's register files are clocked about 40 ps ahead of its registers at FF in the grade (the
plan, section Speed grade at 1 GHz), which the views' min clock-tree path carries, so a top that uses the views
sees it. The top's clock pin latency to its registers and to each copy, and each copy's insertion delay, are
measured by ``make clock-balance`` on the final netlists and parasitics (runs README, run 97).

What stays the same: ``apb_clk`` (10 ns) and the ``shift`` mode, the top's port budgets in ps, the supply
(0.7 V) and bump map, the 34 scan chains and their order, the register map, every latency in cycles and the
memory BIST. The end-to-end IR drop at 1.25 times the virus power is at most 2.583% (``u_part7`` VDD) against
3% (``make ir-copies``, run 97). The top has 790 delay cells at 1 GHz against 971 at 900 MHz.

Hand-off
========

``make handoff`` copies the hand-off of both levels into ``build/handoff`` and writes
``build/handoff/MANIFEST.txt``. The layout's and the sign-off's files are inputs to it and not targets, so
it does not start the layout flow or the sign-off, and a missing file stops it. It first runs its self-test
of thirteen bad inputs (``make handoff-self-test``, also in CI) and writes the top's abstract and timing
views, one session each.

.. list-table:: Hand-off files, for each level (``thrasher_dpc/`` and ``dpc_part/``)
   :header-rows: 1
   :widths: 32 68

   * - file
     - use
   * - ``NAME.gds``
     - layout for the chip's GDS merge. The top's contains the partition layout. The register files have
       no layout in the kit and stay empty cells
   * - ``NAME.v``
     - final netlist, for chip timing, gate-level simulation and LVS
   * - ``NAME.lef``
     - abstract for chip placement and routing. Each layer in use is blocked over the whole block. The
       supply pins are the M9 straps at the top and the M6 straps in the partition, with the blockage cut
       back round them
   * - ``NAME_SS.lib``, ``NAME_FF.lib``
     - timing views at SS and FF for block-level chip timing, ``func`` only (see Known weaknesses)
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the sign-off's parasitics, for flat chip timing with the netlist
   * - ``NAME.func.sdc``, ``NAME.shift.sdc``, ``NAME.bist.sdc``
     - the sign-off's written constraints of each mode at SS, with the port budgets as numbers
   * - ``NAME.scan.txt``
     - scan description for ATPG (see Scan)
   * - ``thrasher_dpc.bumps.txt``
     - net, position and pad size of each bump
   * - ``NAME.sources.toml``
     - IR feed points: the bumps on M9 at the top, and the via-stack landing points on the M6 pins in the
       partition
   * - ``MANIFEST.txt``
     - one manifest for both levels

The manifest records the commit of the tree and any uncommitted change, the verdict and time of each
level's sign-off run, and for each file its size, SHA-256 and the run that made it. It also summarizes
each view (outline, pin count, supply pins, number of arcs and range of clock to output). It stops on a
file that differs from the one its sign-off read, an abstract without supply pins, a fast view that is
not faster than the slow one and a feed point under no bump.

The top's views are written from the database after the ECO, so they hold its 7 delay cells at 900 MHz. The
abstracts and the SS and FF views of both levels are also committed in ``views/``, where each level's
sign-off holds them against the ones it builds. The hand-off of release 1.1 was made from a clean
checkout in run 30, and its manifest is ``runs/release_1.1_manifest.txt`` (release 1.0: run 24,
``runs/release_1.0_manifest.txt``). The SS, TT and FF parasitics
of a level are the same file, because the sign-off extracts every corner with one set of RC rules.

Spare cells
===========

From release 1.3 both levels carry spare cells for fixes made in metal alone (the plan, section Spare
cells). Each group holds ten cells, named ``spare_g<N>_<role>``.

.. list-table:: Spare group
   :header-rows: 1
   :widths: 18 34 48

   * - role
     - master
     - pins
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_L``
     - D, SI, SE, CLK tied low; QN open
   * - ``ao22``
     - ``AO22x1_ASAP7_75t_L``
     - A1, A2, B1, B2 tied low; Y open
   * - ``aoi21``
     - ``AOI21x1_ASAP7_75t_L``
     - A1, A2, B tied low; Y open
   * - ``xnor2``
     - ``XNOR2x2_ASAP7_75t_L``
     - A, B tied low; Y open
   * - ``nand2a``, ``nand2b``
     - ``NAND2x1_ASAP7_75t_L``
     - A, B tied low; Y open
   * - ``nor2``
     - ``NOR2x1_ASAP7_75t_L``
     - A, B tied low; Y open
   * - ``inva``, ``invb``
     - ``INVx2_ASAP7_75t_L``
     - A tied low; Y open
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_L``
     - L drives the group's net ``spare_g<N>_low``

The partition has 32 groups on an 8 x 4 grid over its core (38.3 um2, 1.1% of its routed cell area), and
its copies share them, so one partition fix serves all eight. The top has 45 groups over its own
registers at 900 MHz (53.8 um2, 1.9%) and 51 at 1 GHz (61.0 um2, 2.1%), most in the west strip, none in the
fuse bank's keep-out. Every register lies within 15 um of a group (13.6 um at most in the partition, 14.2 um
at the top, ``make spare-check``, run 97).

A fix uses a spare in metal:

* cut the input's wire to ``spare_g<N>_low`` and connect the new signal; an input left on the tie net
  stays low
* connect the output, which is open
* for the flop, connect CLK to the nearest leaf net of the clock tree, and either leave SI and SE tied (the
  flop is then not scanned) or put it on a chain by wiring SI from the chain and SE to ``scan_en``, which
  lengthens that chain by one and changes the scan description
* route the touched nets, extract, and time both corners and every mode again

The spares are dont_touch in the flow, outside the scan chains and never reset, so the scan and reset
checks and the scan description list them apart. Their power is leakage. The trial of such a change on
both levels is recorded in ``runs/README.rst`` (section Spare trial).

Changes in metal alone
======================

A change of function can be made on a routed top's spares, as release 1.4 made the ``idle`` bit of
``BIST_STATUS`` (interface specification, section APB registers) on release 1.3's routed top. Release 1.6
lays the top out afresh from the RTL, so no spare is taken. Release 1.4's stage, patch and checks stay in the
tree outside the build and CI, and run at commit ``6dc7ad3``. A later change of this kind on release 1.6's top
is made the same way:

* **Base.** The released commit's tree is exported from git and its own flow runs with a build folder of its
  own (``flow/base.mk``). The base counts only when both final DEFs equal the release run's checksums.
* **Patch.** The change is a short gate-level netlist (release 1.4's is ``flow/thrasher_dpc/eco_idle.v``).
  Every instance in it is a cell of the base, and each pin that it lists moves onto the net named; a net that
  the base lacks is created. It is written by hand from the changed register's cone in the new synthesis,
  mapped onto the spare cells nearest the register and its sources. The RTL change goes in ``eco/`` as a
  patch that make applies to a copy of the RTL, so that the base's RTL and scripts stay as they are.
* **Stage.** ``flow/thrasher_dpc/func_eco.tcl`` reads the base's routed database, checks that every spare pin
  it moves is still on its group's tie net or open and that no output of a base cell moves, makes the
  connections, removes the wire of each net that lost a pin, and routes only the touched nets. It stops if a
  cell is added, removed, resized, moved or turned, or if the router leaves a marker or an open.
* **Checks.** The ECO's own sign-off configuration holds the base's DEF in its ``[frozen]`` table, with base
  layers, placement, clock tree, pins and outline kept, while ``equiv`` proves the patched netlist against a
  synthesis of the new RTL. ``make eco-clip-drc`` runs the kit's deck on a clip round the changed nets, and
  ``make spare-check`` reads the patch to know which spares are taken.

Each changed layer is a mask. For release 1.4's six nets the plain incremental route gave the fewest
(M1 to M4 and V1 to V3). Guides held to M2 and M3, a layer range for the touched nets and routing them
first without timing each climbed to M5 or higher.

Open items
==========

Pending rows
------------

``signoff/pending`` is empty. Its last row, ``thrasher_dpc:lvs``, said that the wells item counted the
1,872 n-wells inside the eight copies as reaching no tap because the command does not see the taps inside
a hardened block's GDS. The cause was ours: the partition placed ``TAPCELL_ASAP7_75t_R`` and the top
``TAPCELL_ASAP7_75t_L``, and the sign-off's layout export lists only the masters that the top's own
database places. With the partition's master at the top too (the two draw the same well, tap and rails
and differ only in the threshold implant), the top's lvs passes all 7 items and its drc all 3 (run 26),
and the row and the own stand-in (``make part-wells``) were taken out. Rows for levels and ir were taken
out after run 18, where both checks passed.

Known weaknesses
----------------

**Virus activity.** The power and IR figures rest on the activity of the bench run ``+test=virus`` over
its 600-cycle window (the plan, section Power virus). The block starts the window full and holds 405 of
its 640 entries on average, both fill lanes carry alternating data every cycle, and rollback runs at
0.875 words a cycle (run 39; 420 and 0.858 at release 1.1). The design bounds the rest below the ideal:
polls are accepted 0.932 a cycle on each lane, because the poll readies fall for a cycle when a rollback
read is due, and an invalidate also takes the cycles before its first word and after its last. Entries leave faster than two fills a cycle replace them, so
the window ends with about 210 entries staged, and no window of this workload holds the block full with
rollback running. Of the mixes tried the 2-flow mix drew the same whole-block power within 0.1%; windows
shorter than 600 cycles and flows placed in fewer partitions were not tried.

**Register file model.** The register files have a typical view only. All slacks on paths to or from
them and all power figures are estimates. Their timing carries a 10% derate, and each counts at 1.5 mW.

**Timing views.** The top's and the partition's Liberty views are written from the ``func`` constraints,
so they cover functional mode only. ``shift`` and ``bist`` must be timed with the netlist, parasitics and
the constraints of each mode. The views' clock-to-output arcs run from the clock pin and include the
block's clock-tree delay, and the views also carry the tree as minimum and maximum clock-tree paths. They
are not referenced as the specification's budgets are (to the registers' mean arrival), and a chip flow
that also applies the tree as clock latency will count it twice.

**Hold ECO.** The top's ECO stage (``flow/thrasher_dpc/eco.tcl``, ``make top-eco``) inserts one
``HB2xp67_ASAP7_75t_L`` delay cell at each register input that the flat check of the layout without the ECO
holds under 5 ps at FF, from the list ``flow/thrasher_dpc/eco_hold_pins.txt`` that ``make eco-hold-list``
writes. Until release 1.1 that was 11 poll-port inputs in ``u_poll_router`` (run 18), at release 1.2 none
(run 38). At release 1.3 it is one scan input, ``u_core_regs.wmark[10]`` SI, which the flat check held at
+0.8 ps at FF and -4.0 ps at SS before the ECO (run 50), and six more that the top's sign-off read under 5 ps,
one of them failing by 1.2 ps (run 52). After it the flat check holds by +6.5 ps at FF in every mode and the
top's sign-off by +4.7 ps (runs 53 and 54).

**Hold cells.** The top carries 889 delay cells (2,641 at release 1.2, 4,523 at release 1.1), after the
pruning stage took out every cell that hold does not need on the extracted wires (the plan, section Hold
cells). 721 hold the scheduler's and the mesh stop's inputs into their pin registers, two a bit, against
the ports' budget referenced to the mean clock arrival, and 79 the fill lanes' pin registers into their
skids (run 54). They are not on any setup-critical path. The pruned paths hold at 5 ps or more on the extracted
wires, so many more of the top's hold paths now sit between 5 and 10 ps than at release 1.2.

**Flat port reference.** The flat check (``make flat-timing``) links both levels' final netlists with each
copy's own parasitics. It takes the port budgets from the mean clock arrival over both levels' registers,
which lies earlier than the mean of the top's own registers that the top's sign-off uses. Input hold paths
that meet in the top's sign-off can therefore miss in the flat check, which is where the ECO list came
from. Neither reference is the chip's, and the chip's timing decides.

**Partition grid.** The partition's worst drops stand at the clock buffers and tag slots at the row ends
beside the register files, where each rail's nearest M5 strap can lie over 4 um inside the rows. Local
straps there left 71 router markers at the register files' pin edges (run 21). Moving the clock buffers
off those row ends halved the drop (runs 22 and 23), but the top rebuilt on the new views took 3,800 to
5,300 more hold cells, and closing the top again did not fit release 1.0. The option stays in the flow,
off. At the top, the corner by the fuse bank does not concentrate the drop: its worst own cell within 50 um
of the keep-out drops 0.342% on VDD and 0.138% on VSS (run 19, ``make ir-places``).

**Not run or not checked.** The top was not rebuilt on the partition with the clock buffers spread, so
runs 22 and 23 have no sign-off timing. The spread was not needed on the new virus: the partition's drop
stayed at 0.714% against its 1.0% share (run 28).

**Bench weaknesses found by the merge's mutants.** The merge's own mutants (``signoff run
signoff/thrasher_dpc_merge.toml --only design,bench,mutants``) caught 49 of 53, with 3 proved equivalent.
The survivor holds ``slot_draining[6]`` of ``u_part5`` at 0 in the partition's ``any_draining``, so the drain
may complete while one slot still drains; no bench run reaches that slot of that partition at the moment
the rest are done. A first draw of the same configuration, with the partition kept whole, left two more:
``idle`` of ``u_node4`` and of ``u_node6`` stuck at 1, because no run refuses a BIST start while rollback
words wait in those nodes. The bench is locked, so these stay listed.

**Bench clocks at time zero.** The testbench declares ``core_clk`` and ``apb_clk`` without a starting
value and sets them to 0 at 0 ns. A four-state simulator takes that change from X to 0 as a falling edge,
so the bench's APB and core steps run once at 0 ns, the first APB tick counts towards the 8 ``apb_clk``
cycles of APB reset, and ``apb_rst_n`` is released one ``apb_clk`` period (10 ns) early. Every later time
that the bench prints is then 10 ns earlier: the virus window opens at 636.3 ns in the four-state
simulator and at 646.3 ns in the sign-off's two-state one, with equal figures. The resets are still held
longer than their minimums (7 APB cycles against 4, 47 core cycles against 40). A copy of the bench with
both clocks declared as 0 opens the window at 646.3 ns in both simulators with identical output, and the
two-state simulator started from random values (``+verilator+rand+reset``) gives 636.3 ns for the seeds
that start ``apb_clk`` at 1. The bench is locked at release 1.1, so this stays a weakness of the bench; only
the ``virus`` and ``sustained`` runs were traced.
