=================================================
Design review: run-length predicate evaluator
=================================================

1  Findings
===========

The architecture plan was reviewed before any design work by working
concrete cases through it, and findings DR-1 to DR-20 were each shown with a
failing case. A second reading of the plan added cases R2-1 to R2-6. Every
finding held, and each was fixed in the specification and the Interface
specification before the RTL was written. The findings, their fixes and the
bench run or make target that covers each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Column 0 of lane 0 with 1-row runs and columns 1 to 3 with 1,000-row runs, sent round-robin, fills columns 1 to 3 while the merge waits on column 0, and both ``tready`` stay low for every lane.
     - high
     - Row order across both ports is an interface rule, checked by the testbench, and a sticky order error flags a full column whose lane waits on an empty one.
     - ``+test=random`` (seeds 1 and 2), ``+test=errors``
   * - DR-2
     - A column entry and a selection record fill all 64 bits, so a ``tlast`` flag in the SRAM is lost behind a backlog, and an all-padding ``tlast`` beat carries no run at all.
     - high
     - Queues of batch-end marks in flip-flops beside every column FIFO and record FIFO, pushed for every ``tlast`` beat.
     - ``+test=batches``
   * - DR-3
     - The lanes leave reset on different cycles, so a beat accepted before lane 5 is out of reset is dropped and its credit lost.
     - high
     - Ports open only when every lane is ready, the block is configured and not in MBIST, and credits load when their lane leaves reset.
     - ``+test=resets``, four-state check in ``make signoff``
   * - DR-4
     - An update issued during a core reset gets no answer, a capture cut by a core reset returns a cleared snapshot, and an update in mid-batch changes the bounds inside a batch.
     - high
     - The core answers only out of reset, ``ring_busy`` shows an open handshake, a configured bit gates the ports, the snapshot has no reset, and lanes load at batch boundaries.
     - ``+test=ring``, ``+test=resets``
   * - DR-5
     - A 408 x 163 um core holds a 126.0 um macro stack and a 36 um strip with 1 um left for every halo and row.
     - high
     - Core height set by the stack as well as by utilization, at least 174.0 um with 2.0 um halos.
     - ``make floorplan``, ``make check-floorplan``
   * - DR-6
     - The planned storage implies about 37,500 scan flip-flops, far beyond the cell and area estimates, and the die was sized before the scan swap.
     - high
     - Size rebuilt from the storage with a flip-flop budget per lane, utilization counted with SDFHx1 area, sizes corrected at the first synthesis.
     - ``make synth``, ``make place``
   * - DR-7
     - With the lane input FIFOs in the south strip, its rows reach 71 to 76% before repeaters, and the buses take about 800 of 984 usable M4 and M6 tracks.
     - medium
     - Lane FIFOs moved into the lane channels, collection bus on M6 over the macro stacks.
     - ``make place``
   * - DR-8
     - With ``clk`` and ``ring_clk`` unrelated in shift, a ring edge near the lockup latch's 5 ns transfer goes metastable, and stitching by location alone crosses the domains many times.
     - medium
     - Both clocks in phase in shift and declared synchronous, chains grouped by domain with at most one crossing each.
     - ``make signoff`` (shift timing, shift simulation)
   * - DR-9
     - A 50 ps SRAM clock lead at SS is about 27 ps at FF, which leaves about 4 ps of hold margin on 3,190 SRAM inputs and costs 50 ps of setup.
     - medium
     - SRAM clock pins on the register tree, any lead chosen from the first clock-tree run, hold repair for the rest.
     - ``make signoff`` (FF hold at SRAM pins, ``func`` and ``mbist``)
   * - DR-10
     - One beat register per lane limits three lanes to 3 records per cycle, a grant cap per lane starves lane 0, one kind can wait on the other, and a staging read that wins over a bus write drops a beat.
     - medium
     - Two beat registers per lane, credits from one pool counted against staging space, a kind started on its first record or mark, bus writes first.
     - ``+test=egress``
   * - DR-11
     - A clock gate whose enable is low during reset or MBIST withholds the edge, so a register stays unknown after reset and every macro fails MBIST.
     - high
     - Every gate enable includes the local reset, and ``mbist_mode`` where BIST logic or an SRAM sits behind it.
     - ``+test=mbist``, four-state check in ``make signoff``
   * - DR-12
     - Address 128 of the 8-bit lane sequence aliases location 0 of the 128-deep selection queue and fails every good one, and the reset that ends MBIST clears the fail bits before they are read.
     - high
     - Chip enable and compare masked at 128 and above, fail bits read by a capture while ``mbist_mode`` is high.
     - ``+test=mbist``, ``+test=mbist_fault``
   * - DR-13
     - With one SRAM write or bypass per cycle into a column, a lane takes 1 run per cycle and the block 6 against 10.
     - high
     - A write stage of one beat per column, and the envelope of ten columns stated in the interface.
     - ``+test=workload``
   * - DR-14
     - A column popped in every segment while it holds a backlog costs a write and a read per run on one port, giving 0.5 to 0.7 segments per cycle.
     - high
     - The envelope is stated, the workload runs inside it, and the rate outside it is reported.
     - ``+test=workload``, ``+test=hot_column``
   * - DR-15
     - 65,538 runs of 65,535 rows wrap the 32-bit end row, and the merge pops an end row below the start.
     - medium
     - End rows restart with every batch, totals are 33 bits, and a run over the limit is clipped with a sticky overflow bit.
     - ``+test=errors``
   * - DR-16
     - A shift at the second ring edge after a ring reset is taken at random, a fixed busy length can drop the next shift, and the sticky bits have no clear but a core reset.
     - medium
     - ``ring_busy``, a stated first edge after a ring reset, one operation per edge, sticky bits cleared by the capture that reads them.
     - ``+test=ring``
   * - DR-17
     - A trunk fed from the west end and balanced at SS drifts by about 72 ps between the west and east port registers at FF, against a limit of 30 ps.
     - high
     - Root carried to the middle of the south strip and split east and west with equal wire and the same cells.
     - ``make signoff`` (skew at SS and FF)
   * - DR-18
     - ``m_tvalid`` from the west output stage misses the east pin by about 30 ps, and ``m_tready`` into the west select by about 23 ps.
     - medium
     - ``m_tvalid`` from a copy flip-flop at the east end, ``m_tready`` on M6 or M7 with low-Vt repeaters.
     - ``make signoff`` (port budgets in ``func`` and ``mbist``)
   * - DR-19
     - With no strap widths, pitches or feed pitch the 3% limit cannot be checked, and M7 fed every 100 um uses all of it.
     - medium
     - Grid dimensions, an assumed tile M8 pitch of 40 um and the feed points stated, 9.0 mV derived at the average density.
     - ``make signoff`` (IR drop)
   * - DR-20
     - Pin flip-flop, lane input register, FIFO write, pop, credit and ``tready`` flip-flop give ``tready`` in cycle 6, over the skid depth of 5.
     - high
     - FIFO written straight from the broadcast and ``tready`` loaded from the counter's next value, 4 cycles, or 5 with one more register.
     - ``+test=credit``
   * - R2-1
     - Column 0 sends five short batches before columns 1 to 3 start, its mark queue fills, its fifth beat blocks the lane FIFO, and both ``tready`` stay low.
     - high
     - Batch n+1 of a lane is presented only after its four ``tlast`` beats of batch n were accepted in an earlier cycle, and row order is compared within one batch only.
     - ``+test=batches``, rule checks in every run
   * - R2-2
     - With credits offered round-robin regardless of demand, five idle lanes end up holding all 13 credits and the one producing lane hangs.
     - high
     - Credits go only to lanes that have started a beat, from a pool of the free staging space (128 beats).
     - ``+test=egress``
   * - R2-3
     - A core-ready flag cleared asynchronously drops ``tready`` and ``m_tvalid`` inside the data mover's setup window.
     - high
     - Assertion of ``rst_n`` synchronized, handshake outputs closed from flip-flops at a clock edge, lanes reset one cycle later.
     - ``+test=resets``, ``make signoff`` (output timing, crossings)
   * - R2-4
     - A column on port 1 in batch 1 and port 0 in batch 2 has batch 2's first beat queued ahead of batch 1's ``tlast`` beat taken in the same cycle.
     - high
     - The first beat of the next batch is accepted in a later cycle than the ``tlast`` beats, and the testbench checks it at the ports.
     - ``+test=batches``
   * - R2-5
     - A ring reset clears the request and the ring bytes at one edge while the core still sees the request, so lanes can load cleared or changing bits and set the configured bit.
     - medium
     - The request is cleared first and the bytes one ring period (12 ``clk`` cycles) later, and an abandoned update leaves the configured bit unchanged.
     - ``+test=ring``, ``+test=resets``
   * - R2-6
     - Under continuous traffic with staggered batches no cycle finds every lane idle, so an update never completes and ``ring_busy`` stays high.
     - high
     - Each lane loads its own shadow registers at its next batch boundary, and the acknowledge follows the last lane.
     - ``+test=ring``

2  Release 1.2
==============

The change of release 1.2 (clock tree, register clock gating and hold
padding, Specification sections 5.2, 5.3, 8 and 9.1) was reviewed twice.
The plan's review found PR-1 to PR-5, and a second reading of the changed
specification, the RTL, constraints and flow changes and the trial layouts
found R12-1 to R12-4. The findings, their fixes and the run that covers
each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A column SRAM's access follows the merge's ``pop``, which reaches the macro pins with about +19 ps at SS, while a clock gate ahead of the macro needs about 60 ps of enable setup.
     - high
     - No SRAM clock gate in release 1.2.
     - None needed while no SRAM gate is built
   * - PR-2
     - The tree script stops when a macro clock pin hangs on a gate, and an ICGx1 driving a 25 fF macro pin gives about 200 ps of slew at TT against 60 ps.
     - high
     - As PR-1. Every new gate and every copy of a gate gets a tree below it from the tree builder.
     - ``make clock-slew`` at TT after the tree (run 47: 43.2 ps); sign-off clocks check (run 48: pass, 24 of 24)
   * - PR-3
     - A gate enable held at 1 by a mode's case analysis was said to leave its registers untimed in the flow's timer.
     - high
     - No enable holds a mode pin. The flow's timer was measured: it passes the clock through gates whose test enable is held at 1, and every register is clocked in every mode.
     - ``scripts/hold_endpoints.tcl`` on the tree stage (run 34: 76,628 hold endpoints in ``mbist`` against 75,072 in 1.1); sign-off ``mbist`` hold at FF (run 37: +8.975 ps)
   * - PR-4
     - The SRAM Liberty charges 1.345 pJ on every clock edge, so a total-power goal would be met by clock-pin energy that a deselected macro does not draw.
     - high
     - The goal is on the clock, sequential and combinational groups at 90% of release 1.1, and the census splits the macro power.
     - Census (run 32); goal ``logic_and_clock_power_mw`` with the fault ``clock_tree_upsized`` (run 48: goal missed at 42.66 mW, fault not judged, both listed)
   * - PR-5
     - A positive minimum input delay for the ingress ports fails the locked limits, and a reference on the ingress leaf hands hold margin to the data mover.
     - high
     - The ports keep a minimum input delay of 0 from the mean arrival. Ingress hold is fixed inside the block by the shorter tree and by hold repair that keeps 10 ps of setup.
     - Ingress hold at FF (run 37: +12.4 ps); sign-off ``sdc`` check (run 48: pass, 30 of 30)
   * - R12-1
     - With each gate copied for every cluster of its registers, the equivalence check of the routed netlist finds the copies' latches without a partner and gives no answer.
     - high
     - The check folds each copy back into its gate after a script has shown that the copy has the gate's cell and its clock, enable and test enable through buffers and inverters alone. The flow keeps each enable's driving cell whole.
     - ``make equiv`` on the routed netlist (run 37); sign-off ``equiv`` with the copies in place (run 34)
   * - R12-2
     - A copy's clock pin (2.19 fF) and its wire switch in every cycle, so 1,843 gates on the ungated tree raised the clock power by about 0.7 mW at sign-off while the new register gates saved 2.9 mW of sequential power.
     - high
     - Gates are copied once per tap column (510 gates), as ICGx1, and the leaves aim at 55 ps.
     - Power estimates of the trial trees (run 36); sign-off power (run 34: 44.7 mW; run 37: 40.9 mW)
   * - R12-3
     - The shift exception leaves the D pins fed from the other clock without any hold check, and a scan capture that pulses both clocks in phase could load a changing ring byte.
     - medium
     - A capture cycle pulses ``clk`` or ``ring_clk``, never both (MBIST and scan note, section 3; Integration notes, section 6).
     - Hold endpoints by mode (run 34): 1,824 such D pins timed in no mode, as the rule assumes
   * - R12-4
     - The SRAM input class had no fix, and in the first trials the SRAM clock pins sat 10 to 12 ps after the register mean at FF.
     - medium
     - The SRAM clock leads by one buffer stage (Specification, section 8.3).
     - Clock check SRAM rows and delay-cell census (runs 35 and 37)

3  Egress slots
===============

The egress change that gives bus slots round robin (Specification, section
3.3) was reviewed against the requirements, the plan and the RTL, with short
runs of the lane egress units and the packer. The findings, their fixes and
the runs that cover them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EG-1
     - A lane asked for slots while any beat was started, so a lane holding a part-filled beat took 1/n of the slots and let them pass empty. Lanes 0 to 3 at one output run per cycle beside lanes 4 and 5 each holding one range gave 2.667 records per cycle, 2.717 where lanes 4 and 5 gave a range every 40 cycles.
     - high
     - A lane asks only while a beat is closed, closing, starting or filling from a queue that held a record in this cycle or the last. Reusing an empty slot below its owner was built and taken out again, because its late select cost about 1,800 delay cells (run 40). It is built again with a copy of the valid flip-flop in each hop (section 4).
     - ``make rate-check``: egress_hold_high and egress_hold_low 1.0000 beats per cycle (0.6667 before); egress_trickle 0.8741, listed as missed (runs 38, 40 and 41)
   * - EG-2
     - The plan said a lane alone keeps its full rate on three banks, but the single range bank closes a cycle after its fourth record, so a lane alone takes 0.8 ranges per cycle.
     - low
     - The plan gives the range bank's rate, which is above the compactor's 0.5 ranges per segment.
     - Specification, section 3.3
   * - EG-3
     - The plan said the older of two closed beats goes first, while the RTL sends the kind that was ready alone most recently.
     - low
     - The plan states the rule that is built. The order between kinds is free at the port.
     - Specification, section 3.3
   * - EG-4
     - The plan gave the slot lead as nine cycles, true only at six lanes.
     - low
     - The plan gives 3 + ``LANES``.
     - Specification, section 3.3
   * - EG-5
     - A lone record and batch end now reach ``m_tvalid`` 12 + ``LANES`` cycles later, up from 9 at lane 0, and the plan did not say so.
     - low
     - The plan gives the latency. No latency is specified at the port.
     - Specification, section 3.3
   * - EG-6
     - Where a lane's slots come four or more cycles apart a closed range beat always goes first, and at five lanes with one record of each kind per cycle run beats waited up to 336 cycles while the rate stayed at 4.000.
     - medium
     - None. No requirement is broken, and the wait ends when the full run queue stops the merge. It is listed as a weakness.
     - Review runs of the lane egress units only

4  Slot reuse and record FIFO head
===================================

The change that lets a lane below a slot's owner fill a slot that the owner
left empty, sends a beat in the cycle that closes it, and lands a record
FIFO push beside the last read in flight (Specification, sections 3.2 and
3.3) was reviewed against the requirements, the plan and the RTL, with
lint, synthesis, static timing of the synthesized netlist and simulations
with added invariants. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SR-1
     - The closes of a cycle entered the offer, so free, the sends, the insert, the offer and the closes formed a combinational loop in every lane egress. Lint found 114 loop problems, and the synthesized netlist had -501.7 ps of setup to the output-run FIFO, where no timing exception is allowed.
     - high
     - free takes only the sends of banks that were already closed, from flops, and the offer forms the closes again with free taken as ``~busy``, which is exact where no bank is closed.
     - Lint clean, placed setup -38.1 ps against -251.8 ps, rate and bench figures unchanged (run 52)
   * - SR-2
     - The comments and the plan said no path of the reuse crossed between two clock taps, but the copy of the valid flip-flop in lane L is loaded through lane L+1's insert logic and from the hop of lane L+2.
     - low
     - The comment and the plan describe the one-bit crossing, which is timed and padded for hold like any other.
     - Specification, section 3.3; hold of run 52
   * - SR-3
     - The record FIFO commit said every other rate run kept its figure, but the lowest lane of the random-order segment runs moved from 0.7013 to 0.6987 at six lanes and from 0.6705 to 0.6621 at seven.
     - low
     - The run record gives each change's own share of the move.
     - runs/r26_rates_and_layout.rst

Random runs of the two record FIFOs against a reference queue with marks
(about 2,100 to 3,050 double arrivals a seed) found no error. Invariants
added to copies of the RTL held in every bench and rate run: no two lanes
fill one slot, the copy equals the valid flip-flop above in every cycle,
credits plus slots in flight plus staged beats stay at 64, and no bank is
sent that is neither closed nor closing. Random traffic at three lanes was
not run, because the random cases are built for six lanes.

5  Ingress ready rule
=====================

The rule that opens the input ports for the beats that wait on them
(Interface specification, section 3.2) was reviewed against the plan, the
interface and the RTL, with a random test of the ingress and lane FIFOs
alone (about 290,000 cycles with long lane stalls, beats for lanes that do
not exist and data mover resets), a directed test, the bench's workload,
resets and credit runs and the reset check. No lane FIFO took more than
five beats and no credit counter wrapped. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - The interface and the plan said that a full lane holds the ports only while a beat for it waits. A port with no beat claims room in every lane, so with one port idle and lane 0 full the ports stayed closed for nine cycles with no beat waiting for lane 0.
     - low
     - Both documents say that a full lane also holds the ports while either port presents no beat.
     - Interface specification, section 3.2; Specification, section 3.1
   * - RR-2
     - A comment of the sign-off testbench gives the number of cycles from one closing of the ports to the next in the merge phase, which the rule changes (2,084 closings against 298 in the workload). The figure stays 1.000000, with a window of 5,820 cycles against 5,860.
     - low
     - None, because the sign-off testbench stays as it is.
     - Workload run of the bench (runs 54 and 57)

6  Runs
=======

The bench runs are selected with ``+test=NAME``: ``workload``, ``mbist``,
``mbist_fault``, ``random`` (seeds 1 and 2), ``resets``, ``ring``,
``errors``, ``batches``, ``hot_column``, ``egress`` and ``credit``. Their
content is given in the Specification, section 11.
