=============
Design review
=============

Thrasher-DPC's plan was reviewed before design work by reviewers who had only
the requirements and the plan. They worked concrete cases through it and
reported faults that they could show. Rows R1 to R11 come from that review,
rows R12 to R15 from a second reading of the plan, row R16 from the
protocol pipeline model, and row R17 from the area recovery of release 1.2.
Where a model counterexample falls under an earlier
row, the row names it and its directed case. Every fix below is part of
the Thrasher-DPC plan and the Thrasher-DPC interface specification. The last
column names what covers the row now: bench runs by their plusargs, the
protocol models by ``make model``, our own checks by their make target, and
flow runs by their number in the run table (Runs). A row whose test is missing
says so.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Lanes 0 and 1 both fill partition 0 in one cycle, so lane 1's fill of
       flow F waits in its skid. An invalidate of F, accepted the next cycle,
       searches the tag array before that fill is written. The fill lands as
       staged and a later poll returns it.
     - high
     - Every fill carries the invalidate epoch from the pins. An old-epoch
       fill written after the search is compared with the held key and written
       as draining. Rollback picking waits until the last old-epoch fill has
       been written, so the pick is computed from the tag state after E5.
       The protocol pipeline model reproduced both faults. Without the epoch
       compare, an older fill in a skid is written after the search and stays
       staged (``inv_older_fill_in_skid.txt``). With the pick loaded at E5,
       the lane 1 fill of the invalidate's cycle is written as draining at
       E5 after picking has begun (``inv_late_fill_drain_lag.txt``).
     - ``+test=order`` (skid cases with the invalidate from one cycle before
       to three after the fills) and ``make model``, which finds both faults
       in its variants. Missing: the E5 trace is not a bench stimulus
   * - R2
     - Counting one register per listed step gave a poll path of 8 edges, and
       9 with a lane conflict.
     - high
     - The stages are defined by edges, E1 to E5, and strip runs are wire
       inside a cycle. A poll takes 5 cycles plus at most 3 of waiting, 8 in
       all, which meets the limit with no margin.
     - ``+test=contention``, and ``poll_latency`` with the bound asserted on
       every poll in every run that polls. ``make model`` bounds the router
       wait at 3 cycles
   * - R3
     - Lane 0 polls a partition's ports every cycle while an invalidate has 3
       entries draining there. The rollback never gets the read port, the
       merge waits forever and ``inv_ready`` stays low.
     - high
     - A rollback read that has waited a cycle gets the next one, because the
       router issues no poll to that partition then. A poll waits at most 3
       cycles in all, within the latency limit (R2).
     - ``+test=contention`` (drain bound asserted), ``rollback_rate`` from
       ``+test=sustained``, and ``make model``
   * - R4
     - In one cycle lane 0 carries sequence 11 and lane 1 sequence 10 of one
       flow to one port. The older is written second and the rollback returns
       11 before 10. A skid entry overtaken by a later lane-0 fill does the
       same.
     - medium
     - An interface rule makes a flow's fills reach a port in sequence order,
       lane 0 older within a cycle. The distributor serves the oldest fill first and
       lane 0 before lane 1 (see R13 for the shared ready).
     - ``+test=order``, and the scheduler-side rule check in every run
   * - R5
     - Credits were granted only at reset. A port enabled later never gets
       one, a port disabled with all its entries staged never gets its
       credits back, and a watermark write does nothing.
     - high
     - Credits by level. An enabled port whose count of credits sent minus
       entries left is below its watermark gets one credit a cycle.
     - ``+test=credits``
   * - R6
     - A port is full in a ring list. An invalidate removes one middle entry,
       its credit returns, and the next fill finds a free slot but no free ring
       position, so it overwrites the head.
     - high
     - A compacting order list per port, with removal at any position, and
       slots allocated from a free mask.
     - ``+test=order`` (a middle entry of a full port invalidated and
       refilled, and the deep rounds over every slot) and ``make model``.
       Missing: a port with 8 or 9 draining entries ahead of a staged one,
       which the staged-slot lookup at list positions 8 and 9 and the list
       index bits of ``draining_at``, ``staged_slot`` and ``rb_match`` need.
       The test is planned and not written
   * - R7
     - A core reset alone reset the core's copy of enables and watermarks while
       APB still read the old values. An APB write during a core reset
       completed and was lost.
     - high
     - One copy of the registers, in ``core_clk`` flops behind the crossing.
       An access waits while the core is in reset and is carried out after it.
       The specification states what each reset alone does and each minimum
       length.
     - ``+test=reset``
   * - R8
     - BIST started with entries staged. Fills and polls went on during the
       march, polls returned test patterns, and staged entries later left with
       zero descriptors.
     - medium
     - A start is refused unless the block is idle (widened by R14). During a
       run fills and invalidates are held off and polls are answered empty.
     - ``+test=mbist``. Missing: the bench on the final netlist has not been
       run, and no run reaches the BIST fail path, because the bench cannot
       inject a fault at the ports
   * - R9
     - The macro's Liberty gives about 5 mW per SRAM at 900 MHz, and the power
       check adds the 1.5 mW per macro to it. The IR shares would be judged at
       the wrong current.
     - medium
     - A run-time copy of the macro's Liberty with timing unchanged and power
       zero, so 1.5 mW is the macro's whole power.
     - ``make power-compare`` on runs 7 and 8, with each SRAM at 1.5 mW.
       Missing: the sign-off's power check cannot run on the partition and
       is listed as an open item of the sign-off
   * - R10
     - The partition was judged with whole M6 pins as ideal sources and the
       top only down to its stacks. With 50 um between stacks the drop along
       M6 alone is about 0.67%, so both levels pass while the sum exceeds the
       target.
     - medium
     - The partition's IR run is fed only at the top's stack landing points.
       M9 straps of each net every 10 um put the stacks close enough that
       this drop is about 0.03%.
     - ``make ir-partition`` on run 7, fed at the stack points of run 8.
       Missing: the top's own IR run, and the sign-off's IR check, which
       stops as its power check does
   * - R11
     - Smaller points. The SRAM's 218 ps read is a typical figure only. The
       east strip cannot run through the fuse-bank keep-out. The SRAM's 50 ps
       hold at FF needs buffering on its inputs.
     - low
     - Figures resting on the SRAM are marked as estimates. The strips end at
       the north band. Two hold buffers per SRAM input are planned.
     - hold at FF in the sign-off timing of runs 7 and 8 and in
       ``make flat-timing``, and the keep-out in ``make top-floorplan-check``
       on run 8
   * - R12
     - A rollback read takes partition 0's port in cycle 2, so poll A
       (accepted in cycle 0) is read in cycle 3 together with polls B and C to
       partitions 1 and 2 (accepted in cycle 1). Three responses meet two lanes
       in a merge that holds nothing and has no ready.
     - high
     - The router schedules the reads. It issues at most two polls a cycle,
       each with a reserved response lane, and never delays a poll after
       issue. Rollback reads use cycles that the router leaves free on request.
       The joint poll ready only guarantees that the polls of the previous
       cycle issue at once, so a poll can still wait up to 3 cycles (R2).
     - ``+test=contention``, and ``make model`` (the pipeline model's router
       and ``poll_router_wait_three.txt``)
   * - R13
     - With separate fill readies, skid 0 is full and skid 1 empty, so only
       lane 1 takes a fill. The scheduler presents the older fill on lane 0
       and the newer on lane 1, the newer is accepted first and is staged ahead
       of the older.
     - high
     - One registered ready for both lanes, high only when both skids are
       empty, so the lanes accept or stall together.
     - ``+test=order`` (both lanes to one port every cycle), and the check
       that both readies are equal in every run. ``make model`` cannot reach
       the case at its size
   * - R14
     - BIST is refused only while something is staged. An invalidate has
       turned the last staged entries to draining while the scheduler withholds
       rollback credits, so a start is accepted and the march overwrites their
       descriptors. A fill accepted just before the start reaches the SRAM after
       the BIST multiplexer has switched and is lost.
     - high
     - A start first holds fills and invalidates for 16 cycles, so that
       accepted fills and issued reads finish. It then starts only if no entry
       is staged or draining, no fill or rollback word is inside and no
       invalidate is in flight, and is otherwise refused.
     - ``+test=mbist`` (refused starts with entries staged, with entries
       draining and rollback credits withheld, and with a fill in flight)
   * - R15
     - The partition M6 pins and the top's M8 straps are both horizontal, and
       the copies step by a pitch unrelated to the M8 repeat. In some copies a
       VSS strap lies over a VDD pin and blocks its stacks, while the partition
       IR run uses another copy's feed points and passes.
     - medium
     - The M8 straps are laid out from each partition's origin, so their
       pattern repeats once per partition pitch (62.64 um) and every copy
       sees one M8 offset. The extracted stack positions are compared across
       all eight copies before one list is used.
     - the stack check of the top flow (``make top-stacks``), which found the
       same 231 landing points on every copy at ten entries (110 VDD, 121 VSS), and
       ``make ir-partition``
   * - R16
     - An invalidate that matches nothing is followed at once by one that
       matches entries in two partitions. If the top trusts the merge's
       finished flag one cycle after acceptance, the flag is still high from
       the first invalidate, ``inv_ready`` returns at once and the second
       invalidate reaches a partition that still holds the first. Found by
       the protocol pipeline model (``inv_back_to_back_stale_done.txt``).
     - high
     - The partition clears its held invalidate when its drain is complete
       and raises ``rb_done`` at the same edge. The top reads the finished
       flag only from cycle 12 after acceptance, 5 cycles after the last
       partition's ``rb_done`` has fallen through the merge tree.
     - ``+test=virus`` (invalidates back to back), the minimum low time of
       ``inv_ready`` checked in every run, and ``make model``, whose variant
       with the flag trusted after one cycle is caught
   * - R17
     - The rollback merge stores each word again at every node it passes.
       Each of the seven nodes keeps two credited 4-word FIFOs and an output
       register (10,104 flops, 23,483 of the top's 37,825 routed cells in run
       29), although the node FIFOs only cover the credit loop between nodes
       and the partition already holds the word in its own FIFO.
     - medium
     - A node reads its inputs' registers in place: the head of the
       partition's rollback FIFO, which it accepts with ``rb_accept`` in the
       same cycle, and the main register of the node before it. Each inner
       node has a main and a skid register and sends only while its skid
       register is empty, so no accept path crosses two nodes. The final
       node keeps the pin register and the 8 rollback credits. ``rb_done`` and
       the nodes' finished flags follow the last word by one cycle, so
       ``inv_ready`` still rises in cycle L+2 for a last word in cycle L. The
       merge has 2,080 flops (Thrasher-DPC plan, section Rollback merge).
     - the locked bench (every run; ``+test=sustained`` for the rollback
       rate, ``+test=virus`` for the rate over the virus window), ``make
       model``, and the merge's own mutants (``signoff run
       signoff/thrasher_dpc_merge.toml --only design,bench,mutants``)
   * - R18
     - Neither level holds spare cells. Once the base layers are frozen, any
       fix, however small, needs a new layout of the partition (all eight
       copies) or of the top and a new base mask set.
     - medium
     - One group of ten cells (a scan flop, AO22, AOI21, XNOR2, two NAND2,
       NOR2, two inverters and a tie-low cell for every input) covers a
       typical late fix. 32 groups on a grid over the partition, counted
       into its outline, and 44 groups over the top's own registers, every
       register within 15 um of a group, outputs open, dont_touch, no flop
       on a chain (Thrasher-DPC plan, section Spare cells).
     - ``make spare-check`` on both final DEFs, with its self-test in CI;
       a metal-only trial change judged by the sign-off's frozen check
       with ``base_layers`` (runs README, section Spare trial)
   * - R19
     - The top's hold repair pads paths on estimated wires that the
       extracted wires meet without the cells, and its repair on extracted
       wires pads far past the ends that miss, so the top carries thousands
       of delay cells that hold does not need (2,641 at release 1.2).
     - medium
     - A pruning stage on the routed database takes out every delay cell
       whose hold path keeps the 5 ps margin plus a 2 ps guard at both
       corners without it, and gives port buffers sized to delay cells
       their plain master back; the changed nets are routed again and
       extracted, and a selection that misses the margin is taken back and
       made again (Thrasher-DPC plan, section Hold cells).
     - the flow's own check at the end of the stage, flat timing in every
       mode (``make flat-timing``) and the top's sign-off
   * - R20
     - The router's extraction reads long clock wires on M6 and M7 lighter than
       the sign-off's (``clknet_1_1__f__06077_``: 12.93 against 17.69 fF, Elmore
       delay to its far load 9.93 against 19.78 ps), so the flow reads hold on
       the registers behind them up to 16.6 ps better than the sign-off. Run 52
       failed one scan input by 1.2 ps that the flow held at +15.3 ps, and on the
       layout of run 54 the flow reads 50 top endpoints under 30 ps more than the
       pruning stage's 7 ps better than the sign-off.
     - high
     - From pruning on, the top's stages read the clock nets' parasitics from an
       OpenROAD extraction by the sign-off's method over the router's after
       every extraction, and stop where a clock net no longer matches. On the
       run 54 layout the near endpoints then read at most 3.45 ps better, so the
       5 ps margin and 2 ps guard stay (Thrasher-DPC plan, section Extraction
       against the sign-off). SS was not compared, and the flat check still
       reads the router's SPEF.
     - ``make hold-compare`` on a flow build and its sign-off output, with
       ``make hold-compare-self-test``; the top's sign-off
   * - R21
     - The top's sign-off counted each partition copy at run 39's 7.38 mW, while
       the partition's own sign-off gives 7.418 mW (run 49), and the README
       gave 7.42 mW, so the tables disagreed on which figure they used.
     - low
     - ``macro_mw`` is the partition's virus power from its sign-off of the
       layout that the release keeps, rounded up (7.42 mW), and each power
       table names the figure and the run it used.
     - the top's sign-off (power and ir) in the release run
   * - R22
     - A clean rebuild of release 1.3 gave its GDS files at the same size but
       with other checksums than its manifest's, since the stream's library
       and structure records carry the time of writing, and the manifest held
       no checksum of the final DEFs, against which an ECO's base is checked.
     - low
     - Both levels stream without dates (two streams of one layout now have
       one checksum), and the manifest lists both final DEFs with their
       checksums; release 1.3's are in ``runs/release_1.3_defs.sha256``, which
       ``make base`` checks.
     - ``make base`` (run 55), the hand-off manifest of release 1.4
   * - R23
     - Software starts memory BIST on a block that still holds entries, a
       draining flow or an invalidate. The start holds ``fill0_ready``,
       ``fill1_ready`` and ``inv_ready`` low for the 16-cycle settle and is
       then refused, and nothing at the registers showed beforehand that it
       would be.
     - low
     - ``BIST_STATUS`` bit 3, ``idle``, read-only, reads the start check's
       condition as ``u_bist_ctrl`` registers it, in the cycle in which the
       core takes the read. A read of ``BIST_CTRL`` returns it too. It is a
       hint, since traffic after the read can still refuse a start
       (Thrasher-DPC interface specification, section Idle bit, which gives
       the cycles for fills, responses, invalidates and core resets). The
       register is the one the check already uses, so no flop is added. In
       the cycle c+3 after a fill accepted in cycle c into an otherwise empty
       block the bit can read 1, because the fill is then in the partition's
       input register, which neither the distributor's nor the partition's
       idle flag covers yet. The start check is not affected, because it
       samples after 16 cycles of hold.
     - ``+test=idle`` (reads with entries staged, while a flow drains, on an
       empty block, during a BIST run, after a refused start, after a core
       reset and an APB reset, reads taken one cycle either side of each edge
       in the table, and status reads in light traffic), the status reads of
       every other run, which the model now judges, nine ``[[fault]]``
       patches in ``tests/cases/idle_faults/`` (``signoff run
       signoff/thrasher_dpc.toml --only faults``) and ``make
       idle-bench-old-rtl``, which needs the bench to fail on release 1.3's
       RTL. Against release 1.3 the testbench changed as follows:
       ``tb/dpc_model.sv`` keeps an expected idle value per cycle from the
       port events, judges bit 3 of every ``BIST_CTRL`` and ``BIST_STATUS``
       read on its own and leaves it out of the old whole-word compare.
       ``tb/dpc_tb.sv`` records the clock edges to find the cycle in which
       the core took each read, adds the idle run, and its running-BIST read
       in the stuck-cell run compares every bit but bit 3, which the model
       judges. Nothing else was removed (``git diff 784d44e --stat -- tb/``:
       2 files, 418 insertions, 3 deletions)
   * - R24
     - No spare flop has been clocked. The plan's rule for a fix that
       uses one (its clock on the nearest leaf net, the tree not rebuilt)
       was untried, so such a fix could find no room for the branch, a
       hold miss at the new register or a shift of the leaf's other sinks
       only after the base layers are frozen.
     - medium
     - A trial on a copy of release 1.4's patched top clocks the free
       spare flop nearest a leaf net from that leaf, with its data from a
       register on the same leaf, and routes only the three touched nets
       on M1 to M4. The leaf's other sinks arrive 0.8 ps later at SS with
       their spread unchanged, and the new register holds by 33.2 ps at
       FF (runs README, section Spare flop trial).
     - ``make spare-flop-trial`` with its clock tree compare (``make
       spare-flop-tree``, self-test in CI), and the sign-off's frozen check
       with ``base_layers``, placement, pins and outline kept
       (``signoff/thrasher_dpc_flop_trial.toml``)
   * - R25
     - The ECO that carries R23 rests on release 1.3's layout, not on a new
       layout of the new RTL, and a metal change on a frozen base can move
       other nets, use more masks than it needs or break rules that the
       sign-off's sampled drc does not see.
     - medium
     - The base is rebuilt from release 1.3's commit and held to its DEF
       checksums; the patch is a gate-level netlist on spare group 6's NOR2
       and AO22, and only its six nets are routed again, on M1 to M4 and V1
       to V3 (the route of ten trials that moved no other net and climbed
       least). Setup at ``ack_rdata[3]`` falls by 53 ps at SS in the flow,
       within the crossing's 1 ns bound.
     - the sign-off's frozen check with base layers kept and V4 up
       unchanged, equiv against a synthesis of the new RTL, rtl, ``make
       eco-clip-drc``, ``make part-unchanged``, ``make spare-check`` with
       the patch, ``make top-eco-timing`` and ``make eco-endpoint``

Review of the 1 GHz speed-grade plan
------------------------------------

Rows G1 to G5 are faults found in the plan for the 1 GHz grade (plan, section
Speed grade at 1 GHz) before any work on it, by reading the plan, the grade's
draft limits and the project as released at 1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - The partition's port budgets are fixed splits of 1,076 ps. Kept in
       ps at 1 GHz, the top's 876 ps (926 for ``rb_req``, 776 for the
       responses and ``rb_data``) would leave the partition 89, 39 and
       189 ps of 965, less than a clock to output at the 39 ps port. A new
       split only moves time between the levels, and the loops through
       both levels lose their spare.
     - high
     - The split comes from the grade table (``sdc/grades.tcl``), which the
       SDC and the generated budgets of the sign-off configuration
       (``signoff/dpc_part_1g.ports.toml``) both read. The 1 GHz shares,
       190 to 250 ps by group, follow each level's use of every port group
       on release 1.4's layouts timed at 1 GHz, with the flat slack
       deciding, and time moves only where one side has room. The loop from
       ``rb_data`` through the merge node to ``rb_accept`` has +105.7 ps
       flat. The return from the poll router to the poll inputs of
       ``u_part7`` misses by 10.9 ps, a sizing fix on the east strip. The
       split is no setup lever (plan, Partition port budgets). Built at
       1 GHz with this split, the partition needs 263.5 ps at ``rb_data``,
       18.5 ps over its share, where the top had none to give, so the
       rollback port decides the grade (plan, Placement trial).
     - runs 64 and 65 (``make grade-paths``, its budget table), the
       grade's placement trial (run 66); both levels' sign-off and the
       flat check at 1 GHz in every mode are the next job's
   * - G2
     - The power workload would run the virus at 900 MHz: the bench
       defaults to 1.111 ns, the power check needs the SDC's period within
       1%, and the project's own power and IR scripts fixed 1.111 ns and
       1.5 mW a register file. Each copy would count about 7.4 mW instead of
       about 8.2.
     - high
     - The grade's limits name the workload ``test=virus +period_ns=1.0``,
       which the sign-off reads as the bench's run ``test=virus`` with that
       plusarg, so the 1 GHz design descriptions keep the plain virus run.
       The grade variable gives the power check's bench runs their period,
       its SAIF window its period in ps and each register file its power
       (1.67 mW at 1 GHz). The top's 1 GHz configuration counts each copy
       at 8.25 mW, the partition's virus power at 1 GHz on release 1.4's
       layout (8.2416 mW) rounded up.
     - the grade's power and ir checks on release 1.4's layouts at 1 GHz
       (run 64: partition 8.2416 mW and 0.411%, top 82.633 mW and
       1.235%) and ``make ir-copies`` on those runs (16 of 16 rows, worst
       ``u_part7`` VDD 2.057% at 1.25 times)
   * - G3
     - The reset minimum and the testbench assumed 9 core cycles per APB
       cycle. The core reset minimum of 40 cycles is 4 APB periods at
       900 MHz plus 4, and the bench fixed 40, 32 and 36 core cycles for
       the reset and the crossing. At 1.0 ns release 1.4's bench still
       passes on the RTL, but it resets the core for 40 cycles where the
       rule gives 44, so it tests a reset that is too short.
     - high
     - The interface specification gives the minimum as 4 ``apb_clk``
       periods in whole ``core_clk`` cycles plus 4 (40 at 900 MHz, 44 at
       1 GHz), with a table of the crossings' figures at both grades. The
       bench and the four-state reset benches derive their counts from the
       two periods. At 1.111 ns every run's log equals release 1.4's but
       for one line that prints the counts (``git diff 88410b1 --stat --
       tb/``: 1 file, 46 insertions, 27 deletions). Mutants, faults and
       coverage are unchanged (26 of 30 and 17 of 20 at the top, 30 of 30
       and 18 of 20 in the partition, faults 9 of 9).
     - ``make reset-length`` (the reset, idle, mbist and mbist_fault runs
       at 1.111 and 1.0 ns, every reset measured, one at exactly the
       minimum), ``make bench-old-period``, the bench check of all four
       configurations, ``make reset-check PERIOD_NS=1.0``
   * - G4
     - The setup levers were miscounted. An earlier SRAM clock costs the
       select path one ps of setup for each ps and saves about 1.75 ps of
       buffer delay at SS, so with the FF hold need capping the lead near
       42 ps it is worth less than the plan said, and the top's input pin
       registers, whose 721 delay cells cover a period-independent hold
       need on paths with about 520 ps to spare, are no setup lever.
     - high
     - Release 1.4's routed layouts were timed at 1 GHz before any closure
       plan, and every failing endpoint sorted by class: the SRAM read
       address (-49.6 ps), the rollback pick (-41.6 ps), ``rb_data`` into
       the merge (-37.8 ps flat) and the poll router's ``ready`` (-44.1 ps
       flat, -53.3 ps in ``bist``) fail; the rest meet. The plan now gives
       each class its lever with an estimated gain: surplus hold buffers on
       the SRAM inputs (FF hold slack 19.8 to 109.7 ps), the SRAM clock
       lead within its cap, SLVT within 25% (10.6% in the partition, 2.7%
       at the top) and sizing. The pin registers are dropped as a lever.
       The grade's placement trial through the clock tree met every class
       inside the partition on the flow's estimate, with the SRAM clock
       35 to 37 ps ahead at FF and no hold buffer on an SRAM input, and
       missed only at ``rb_data`` (-18.5 ps) and ``rb_accept`` (-6.2 ps).
     - runs 64 and 65 (``make grade-paths``), the grade's placement trial
       (run 66) with the flow's SRAM lead check
   * - G5
     - Configuration files alone do not give two grades from one commit:
       the SDCs hard-coded 1111.0 ps and the design descriptions 1.111 ns,
       and ``make signoff`` rebuilds the partition from the current flow
       and holds it to release 1.3's checksum, so any edit for 1 GHz would
       change release 1.4.
     - high
     - One variable, ``GRADE`` in make and ``DPC_GRADE`` in the SDCs, the
       flow and the sign-off configurations' mode variables, picks the
       grade from ``sdc/grades.tcl``, with release 1.4's values as the
       default. Each grade builds in a folder of its own, and every
       synthesis and stage hashes the table and the grade. The 1 GHz
       design descriptions and both grades' partition budgets are written
       from the table (``make grades``), and ``make grades-check`` fails on
       a stale one (its self-test changes the table). At 900 MHz the
       effective SDCs of both levels in every mode equal release 1.4's.
     - the release run of the grade-ready commit (run 69): both
       final DEFs and GDS files against the release 1.4 manifest and the
       sign-off unchanged; run 67 (a rebuild of both levels at 900 MHz to
       the manifest's DEF checksums); ``make grades-check`` and its
       self-test in CI

Review of the 1 GHz grade's layouts
-----------------------------------

Rows G6 to G11 are faults that the grade's first layouts and sign-off runs found (runs 72 to 87).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G6
     - The grade's partition is no drop-in: the floorplan sized the core from the grade's own netlist, which
       is larger at 1 GHz, and placed the pins from it. The routed partition was 0.432 um wider than release
       1.4's, and 546 of its 552 pins had moved.
     - high
     - A grade other than 900m takes the outline and every signal pin from release 1.4's committed abstract.
       ``make abstract-compare`` holds the grade's abstract to release 1.4's: outline, each pin's direction,
       use and shapes, and the obstructions.
     - ``make abstract-compare`` (ABSTRACT PASS, 552 pins and 75 obstruction shapes, run 72) and its
       self-test of nine bad copies in CI
   * - G7
     - The SRAM clock lead moves a whole trunk level at a time, and a level can be worth more than the
       window of 21 to 42 ps at FF: the lead went from 19.8 to 43.5 ps in one step, and the tree stage
       stopped.
     - medium
     - Where the last whole level leaves the lead under the window, the SRAM's buffer is fed from the next
       level through one more buffer of its own master, in two passes over both SRAMs, since one SRAM's
       step moves the other's lead.
     - the tree stage's lead check before and after repair (39.9 and 38.7 ps at FF, run 72) and the
       sign-off's hold at the SRAM inputs (run 78)
   * - G8
     - The rollback fence of run 70 covered the rows of the invalidate pins, which pushed the invalidate
       registers above it onto a late leaf of their own: hold -11.0 ps at FF on ``inv_prio_q[0]``.
     - medium
     - The fence ends at 35.1 um, the last row under the invalidate pins.
     - the partition's sign-off (hold +3.7 ps at FF, no invalidate register among the worst, run 78)
   * - G9
     - The router's extraction reads the top's long repeated wires lighter than the sign-off's: the flow gave
       ``scan_in[31]`` into ``u_part7`` +26.8 ps and the sign-off -4.6 ps, at 40% of the 1 ns period.
     - high
     - A setup ECO on the routed top takes pins with their sign-off slack, sizes every inverter and buffer
       of each one's worst path up one drive in SLVT, and stops unless the pin reaches 5 ps.
     - the top's sign-off (+13.0 ps, run 83) and ``make eco-setup-self-test`` (run 87)
   * - G10
     - The pruning stage required each corner's slack after pruning to be no lower than before wherever it
       lay under the margin, so a 0.1 ps change from rerouting stopped it.
     - low
     - An end under the margin may lose 0.5 ps to the reroute round it.
     - the top's pruning stage (run 74) and the sign-off (run 83)
   * - G11
     - ``make bist-fault`` ran the stuck-cell BIST bench at the bench's default period at every grade.
     - medium
     - It passes the grade's ``+period_ns`` as the reset benches do.
     - ``make bist-fault GRADE=1g`` (BENCH PASS at 1.0 ns, run 79)

Register crossing reply
-----------------------

Row G12 is a fault of the register crossing that a locked testbench run found at both grades (run 92).

.. list-table::
   :header-rows: 1
   :widths: 6 32 9 33 20

   * - row
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G12
     - ``WMARK[p]`` holds 3. A read of it, or a write of 0x0000000C, has its setup phase in core cycle c, and
       ``core_rst_n`` is first sampled low 26 to 42 cycles later (29 to 47 at 1 GHz), so that
       ``apb_pready`` rises 0.4 to 2.2 ``apb_clk`` cycles after that edge. The access ends with
       ``apb_prdata`` 0 and ``apb_pslverr`` 0 in 17 of 20 positions (19 of 22 at 1 GHz): the core reset
       cleared ``ack_rdata`` and ``ack_err`` while the APB side, not yet reset, still took them with the
       synchronized acknowledge.
     - high
     - ``ack_rdata`` and ``ack_err`` leave the reset and load only when the core takes an access or the
       BIST control replies, so they hold until the APB side has taken them or has been reset. The
       request's held words were already outside every reset. Both tops are laid out again from the RTL.
     - ``+test=reset`` of the locked testbench, which cuts a refused watermark write at each core cycle of
       the crossing (BENCH FAIL before, BENCH PASS after at 1.111 and 1.0 ns, run 92), and the sign-off's
       crossings check at both grades (runs 94 and 96)
