=================================================
Specification: run-length predicate evaluator
=================================================

1  Function
===========

The run-length predicate evaluator (level ``rpe``, top module ``rpe_top``)
is the evaluator of one query tile. It takes run-length encoded columns from
the tile's data mover on two 256-bit AXI4-Stream inputs, merges the four
columns of each lane into segments, evaluates a range predicate and a truth
table on every segment, and returns merged output runs and qualifying row
ranges on one 256-bit AXI4-Stream output. It is built flat on ASAP7 for a
1.2 GHz core clock, with six lanes, 38 SRAM macros, memory BIST and 16 scan
chains. What is seen at the ports and registers is given in the Interface
specification.

The block is sized for one segment per lane per cycle, ten ingress runs per
cycle and four egress records per cycle, inside the traffic envelope of the
Interface specification, section 6. The lane count ``LANES`` in ``rpe_pkg``
is 6 and may take any value from 3 to 7. The top is never synthesized with a
parameter override.

2  Structure
============

Data flows from the ingress pins at the middle of the south edge along the
south strip into six lanes, up each lane's channel between its macro stacks,
back down to the collection bus in the south strip, and west to the egress
packer and the egress pins at the west end. The units are listed below.

+------------------------+------------------------------+-------+--------------------------------------------------+
| Unit                   | Module                       | Count | Function                                         |
+========================+==============================+=======+==================================================+
| Reset control          | ``rpe_reset_sync``,          | 1     | Synchronizes ``rst_n``, closes the handshake     |
|                        | ``rpe_reset_ctrl``           |       | outputs, then resets the units and lanes         |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Ingress distributor    | ``rpe_ingress``              | 1     | Pin capture, broadcast to the lanes, one credit  |
|                        |                              |       | counter per lane, ``s0_tready`` and              |
|                        |                              |       | ``s1_tready``                                    |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Lane input FIFO        | ``rpe_lane_fifo``            | 6     | Beats written straight from the broadcast, two   |
|                        |                              |       | write ports, one read port                       |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Column                 | ``rpe_column``               | 24    | Write stage of one beat, unpacker, SRAM FIFO     |
|                        |                              |       | with bypass, two-entry head cache, batch-end     |
|                        |                              |       | mark queue                                       |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Boundary merge         | ``rpe_merge``                | 6     | Pops every head at the smallest end row and      |
|                        |                              |       | emits one segment per cycle                      |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Predicate              | ``rpe_predicate``,           | 6     | Range test per column, truth table lookup,       |
|                        | ``rpe_lane_config``          |       | shadow registers loaded at batch boundaries      |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Compactor              | ``rpe_compactor``            | 6     | Merges segments into output runs and selection   |
|                        |                              |       | ranges                                           |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Record FIFOs           | ``rpe_record_fifo``          | 12    | Output-run FIFO (256 x 64) and selection queue   |
|                        |                              |       | (128 x 64) of each lane                          |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Lane egress            | ``rpe_lane_egress``          | 6     | One beat register per kind, credit request, one  |
|                        |                              |       | hop of the collection bus                        |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Egress packer          | ``rpe_egress``               | 1     | Credit pool, two 64 x 256 staging banks, output  |
|                        |                              |       | stage of three beats                             |
+------------------------+------------------------------+-------+--------------------------------------------------+
| BIST engine            | ``rpe_mbist_engine``         | 7     | March C- over the collars of one lane, or of the |
|                        |                              |       | two staging banks                                |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Configuration ring     | ``rpe_ring``                 | 1     | 238 bytes on ``ring_clk``, update and capture    |
|                        |                              |       | handshakes                                       |
+------------------------+------------------------------+-------+--------------------------------------------------+
| Configuration control  | ``rpe_config_ctrl``          | 1     | Core side of the handshakes, snapshot, sticky    |
|                        |                              |       | error bits, configured bit                       |
+------------------------+------------------------------+-------+--------------------------------------------------+

Every SRAM, clock gate and synchronizer is instantiated through its wrapper
(``rpe_sram_256x64``, ``rpe_sram_128x64``, ``rpe_sram_64x256``,
``rpe_clock_gate``, ``rpe_sync``, ``rpe_reset_sync``). Each SRAM wrapper
holds the BIST collar and a sticky fail bit. A read presented in cycle t
gives data in cycle t+1, about 220 ps after the edge at SS, so the read data
reaches a flip-flop through little logic.

3  Pipeline
===========

3.1  Ingress and the credit loop
--------------------------------

Each data pin is captured every cycle by a flip-flop placed under the pin,
with no enable. The accept bit of each port is formed and registered at the
east end. The captured beat is broadcast along the south strip and written
into the addressed lane's input FIFO in the next cycle. The stages of the
credit loop, for a beat accepted in cycle t, are listed below.

=========  ==========================================================  ==================
Cycle      Step                                                        Place
=========  ==========================================================  ==================
t          Transfer at the pins, credit counter takes the beat,        South edge,
           ``tready`` loaded for t+1                                   east end
t+1        Broadcast (about 550 ps), lane FIFO written at the end      South strip, lane
t+2        Earliest pop of the FIFO head into a column write stage     Lane channel
t+3        ``credit_return`` high, counted at the east end             Lane to east end
           (about 690 ps with the ``tready`` update)
t+4        ``tready`` shows the returned credit                        East end
=========  ==========================================================  ==================

A lane keeps up with one beat per cycle while its FIFO depth D is at least
r + 2, where r is the number of cycles from the transfer to the cycle in
which the credit is counted. In steady state r beats are outstanding, and
``tready`` needs two credits left for the two ports. With r = 3 a depth of 5
is enough, and ``IN_FIFO_DEPTH`` is 5. The transfer-to-``tready``
latency is r + 1, 4 or 5 cycles, within the data mover's skid depth of 5.

``tready`` is loaded from the next value of every counter, which already
counts the beats accepted and the credits returned in the current cycle, so
no register is added to the loop. When both ports address one lane in one
cycle, port 0's beat is written first. While ``tready`` is low, the beats
waiting on the ports stay unchanged, so the ports open again as soon as
those beats fit, with room for one more beat in every lane for each port
that presents none (Interface specification, section 3.2). A full lane then
holds them while a beat for it waits or while either port is idle.

3.2  Lane
---------

A column's write stage holds one beat as five raw 48-bit runs. The unpacker
takes one non-padding run per cycle, skipping padding at no cost, adds its
length to the column total (33 bits) and pushes {value, end row} into the
column storage. Column storage is one 256 x 64 SRAM used as a circular FIFO,
with a two-entry head cache in flip-flops. A run bypasses the SRAM while the
SRAM holds nothing and no read is in flight, and an SRAM read wins over a
write. A run that passes through the SRAM costs one write and one read on a
single port, which sets the envelope of one segment per cycle (Interface
specification, section 6).

Batch ends cannot ride in the SRAM words, because value and end row fill all
64 bits. Each column therefore keeps a queue of four marks, each the
column's entry sequence number (10 bits) after the last entry of a batch.
A full mark queue holds the ``tlast`` beat in the write stage.

The merge loop is one cycle. Its levels are estimated below against the 14
to 18 levels that fit in 833 ps at SS.

==============================================================  =========
Step of the merge loop                                          Levels
==============================================================  =========
Six 32-bit compares of the four head end rows, in parallel      5
Pop of column c: all heads valid and three compares             2
Buffering of the four pop signals to 4 x 65 head bits           3
Next head from the head cache                                   2
Total, from head register to head register                      12
==============================================================  =========

The segment's end row is the head end row selected by the pops, and its
start row is the previous end row plus one, computed from the registered
segment. The merge emits only in a cycle where ``out_ready`` is high.
``out_ready`` is registered in the lane from the room in the record FIFOs
minus what the predicate and compactor stages can still emit. The predicate
takes one or two stages. The compactor forms output runs and selection
ranges, and at a batch-end token closes both and pushes a batch-end mark
into both record FIFOs. Each record FIFO has a two-entry head in
flip-flops, a bypass of its SRAM and a mark queue of four. The compactor
cannot stall, so a push takes the SRAM port before a read, and the merge is
let on only while the SRAM is empty. A push that meets the read of the last
SRAM record lands in the head beside it where the head is empty after that
cycle's pop. Sent to the SRAM instead, it would close the room for a cycle
and hold the merge to every second cycle from then on.

3.3  Egress
-----------

The stages of the egress path are listed below.

=====  ===============================================================  ======================
Step   Action                                                           Place
=====  ===============================================================  ======================
1      Lane egress starts a beat at its first record or mark and        Lane channel
       holds ``credit_req`` high while a beat is closed, starting or
       filling from a queue that holds records
2      Request carried to the packer through registers                  South strip
3      One future bus slot per cycle given round-robin to a lane        Egress region
       with ``credit_req`` high, 3 + ``LANES`` cycles before it
       reaches the packer
4      Grant sent when the slot is due at the lane's hop, carried       South strip
       back through registers
5      Beat closed with four records and the next item known, or at     Lane channel
       a mark (``m_tlast``), then inserted in the granted slot, or in
       a slot that a lane above left empty
6      One register hop per lane to the packer                          South strip
7      Write into the staging banks, alternately, bus first             Egress region
8      Read back into the three-beat output stage                       West end of the strip
=====  ===============================================================  ======================

A grant is both a staging credit and one slot of the collection bus. A
grant issued in cycle t lets lane L insert in t+2, and its beat reaches the
packer in t+3+L. The packer gives each slot 3 + ``LANES`` cycles ahead, so
that the grant for the farthest lane still leaves in time, and holds the
owner of every slot given until it is due at that lane. Each slot has one
owner, and only a lane below the owner may use it in the owner's place,
so no two inserts meet. The round robin runs over the slots and not over
requests, so every lane that asks owns an equal share of the bus whatever
its place on it, and a single lane takes every slot. Because the lanes
share the ports, a lane that waits for slots holds back the lanes whose
beats wait behind its own.
Slots that their owners leave empty go to the lanes below, so a lane near
the packer can send more than its share and a lane far from it never
does.

A lane asks for slots while it has a beat closed, closing or starting, or
one filling from a queue that held a record in this cycle or the last. A
beat that waits on an empty queue asks for nothing, so a lane that holds a
part-filled beat between rare records takes no share of the bus. A lane
that finds no closed beat in a slot it may use sends a beat that closes in
that cycle, and a bank sent so starts again only in the next cycle. Where
the owner sends nothing, the slot passes on empty, and the packer, which
sends each lane below the owner a pass flag in the cycle that the slot is
due at its hop, lets the first of them with a closed or closing beat fill
it. A lane judges the slot from its own copy of the valid flip-flop of the
hop above, loaded from the same inputs, so the select of its 256 hop
inputs starts at its own registers. Only the one-bit path into that copy
runs from the lane above, through its insert logic, and from the hop two
lanes up. A slot that
reaches the packer empty returns its credit to the pool. The credit pool is
the free staging space (64 beats) minus the slots given and not yet
arrived, at most 3 + ``LANES``, so it limits only after ``m_tready`` has
been low. Idle lanes are given no slots.

A closed bank that leaves in a slot takes its next record in the same
cycle, so a lane with every slot keeps one output run per cycle on its two
run banks. The range bank closes in the cycle after its fourth record and has
no second bank, so a lane alone takes at most 0.8 ranges per cycle, above
the compactor's 0.5 ranges per segment. Where a run beat and a range beat
are both closed, the kind that was ready alone most recently goes first,
and the range beat goes first where the lane's slots come four or more
cycles apart, because its next record is already in the two-entry head of
the selection queue. The order between kinds is free at the port (Interface
specification, section 5.4), but under that rule a run beat of a lane whose
slots are sparse can wait for several range beats. A beat that closes in an
idle block reaches ``m_tvalid`` 12 + ``LANES`` cycles after its last record
or mark, because its slot is given 3 + ``LANES`` cycles ahead.

The bus cannot stall, so a staging write from the bus always wins over a
staging read. The output mux select is a flip-flop at the west end, and
``m_tready`` (east end) reaches only the select logic within one cycle.
``m_tvalid`` is launched from a copy flip-flop at the east end. The egress
delivers one beat per cycle while ``m_tready`` is high.

4  Storage and size
===================

4.1  Flip-flops of a lane
-------------------------

The flip-flop count of one lane follows from its storage, as below.
Counts marked "about" include small control registers not fixed yet.

=============================  ==================================================  ============
Unit                           Storage                                             Flip-flops
=============================  ==================================================  ============
Input FIFO                     5 entries x 243 bits (column, last, 240 data)       1,215
Column write stages            4 x (5 x 48 run bits + 5 valid + last)              984
Column head caches             4 x 2 x (64 + valid)                                520
Column totals                  4 x 33                                              132
Column pointers, sequences     4 x (8 + 8 + 9 + 10 + 10)                           180
Column mark queues             4 x (4 x 10 + 5)                                    180
Merge segment register         start, end, four values, valid, batch end           194
Configuration shadows          4 x 64 bounds + 48 table bits                       304
Predicate stages               start, end, results, per stage                      about 140
Compactor                      open run, open range, two record outputs            about 200
Record FIFOs                   2 x (two-entry head, pointers, four marks)          about 400
Lane egress beat banks         2 x 4 x 35 run bits, 4 x 64 range bits, state       about 550
Collection bus hop             one slot of 266 bits, slot, pass and copy flags     269
BIST engine and fail bits      address, state, six fail bits                       about 30
Reset, idle, credit, errors                                                        about 50
Total                                                                              about 5,340
=============================  ==================================================  ============

The storage fixed above comes to about 5,340 flip-flops a lane, against the
budget of about 4,000 flip-flops and 12,000 cells a lane. The input FIFO has
the five entries that section 3.1 requires, no more.

4.2  Fixed part
---------------

The flip-flops outside the lanes are estimated below.

=============================  ==================================================  ============
Unit                           Storage                                             Flip-flops
=============================  ==================================================  ============
Pin capture and broadcast      2 x (240 data + 5 dest + last + accept)             494
Credit counters, ready         6 x 3 + 3                                           21
Egress output stage            3 x (256 + 4 + 1 + 4 + 1)                           798
Staging beat tags              64 x 9 (record count, last, kind, lane)             576
Egress control                 pointers, pool, slot owners, transport              about 100
Egress BIST engine                                                                 about 20
Configuration ring             238 x 8 + control                                   about 1,925
Configuration control          80 snapshot + 19 sticky + control                   about 130
Reset control, synchronizers                                                       about 20
Total                                                                              about 4,080
=============================  ==================================================  ============

The staging banks hold only the 256 data bits of a beat, so the tags of each
staged beat are kept in flip-flops. For that reason 32 words of each bank
are used, and the credit pool is 64 beats, several times the request and bus
loop.

4.3  Size of the block
----------------------

The planned and measured sizes are compared below. Cell counts are taken per
module at the first synthesis, and this table is then corrected to the
measured count with no padding and no cut in function.

========================================  ==================  ====================================
Item                                      Planned             Measured at RTL freeze
========================================  ==================  ====================================
fakeram_256x64                            30                  30, fixed by the structure
fakeram7_128x64                           6                   6, fixed by the structure
fakeram7_64x256                           2                   2, fixed by the structure
Flip-flops, whole block                   about 35,900        36,567
Standard cells, whole block               under 100,000       107,680
Standard-cell area after the scan swap    about 21,000 um2    20,598 um2
========================================  ==================  ====================================

The measured figures come from the synthesis of the frozen RTL (commit
f489f1d, section 10), whose report gives 107,680 cells with 36,567
flip-flops and 38 macros, and from the floorplan report of runs/ run 15.
Per module, at the first synthesis of the whole block, a column took about
1,920 cells, a lane about 18,000, the egress packer about 5,900 and the ring
about 5,700.

The block was planned under 100,000 cells, and sign-off fits 110,000. The
measured 107,680 is under the latter, so the lane count stays at 6. The
12,000-cell budget of a lane is missed by about half, because every flip-flop
of the fixed storage costs about three cells in this library (the QN-only
flip-flop, its inverter and its load logic). Synthesis at medium effort gave
110,337 cells for the same RTL, so the high effort of the synthesis script
is part of the fit. The RTL of commit 043e6b9 synthesizes to 110,718 cells,
against 108,792 for the commit before it, with 0.2% more area, because the
synthesis sized the block afresh around a new worst path. Sign-off ran on it
whole (runs/ run 57).

The area after the scan swap counts every flip-flop as SDFHx1 (0.3645 um2
against 0.2916 um2 for DFFHQNx1), except the 12 synchronizer flip-flops that
stay out of the chains.

5  Clocks, resets and modes
===========================

5.1  Clocks
-----------

The two clocks are listed below.

============  ===========================================  ==============  ===========
Clock         Period                                       Source          Domain
============  ===========================================  ==============  ===========
``clk``       833 ps in ``func`` and ``mbist``,            West edge       Core
              10 ns in ``shift``
``ring_clk``  10 ns in every mode, asynchronous to         West edge       Ring
              ``clk`` except in ``shift``
============  ===========================================  ==============  ===========

Every crossing is a level through ``rpe_sync`` (two flip-flops), or data
qualified by such a level: the ring bytes of the lane sections, held stable
while the update request is high and one ring period after it, and the
snapshot, held stable while the capture acknowledge is high.

5.2  Resets
-----------

No flip-flop has an asynchronous reset. Every functional flip-flop has a
synchronous reset or none. Both resets are synchronized for assertion and
release by ``rpe_reset_sync``, whose instances (``u_rst_sync``) and those of
``rpe_sync`` (``u_sync``) are kept out of the scan chains. The reset of each
domain is passed on with its length unchanged. The minimum lengths are
derived below.

==============  ==============  =============================================================
Reset           Minimum low     Derivation
==============  ==============  =============================================================
``rst_n``       8 ``clk``       Synchronizer 2 and one uncertain cycle, port close 1, unit and
                cycles          lane reset 1, the lane's own reset register 1, and two edges
                                of reset at the lane logic
``ring_rst_n``  4 ``ring_clk``  Synchronizer 2, request clear with ``ring_busy`` set 1, ring
                cycles          bytes cleared one edge later 1
==============  ==============  =============================================================

``rpe_reset_ctrl`` raises ``port_close`` in the first cycle after it sees the
synchronized reset, which clears the ``s0_tready``, ``s1_tready`` and
``m_tvalid`` flip-flops. It raises ``unit_rst`` (ingress, egress,
configuration control) and ``lane_rst`` one cycle later, so the handshake
outputs close before the logic behind them is reset. Each lane registers
``lane_rst`` once more and returns ``lane_ready``. ``core_ready`` is all lanes
ready and ``unit_rst`` low, registered, and the ports open on
``core_ready``, the configured bit and ``mbist_mode`` low. Credit counters
load ``IN_FIFO_DEPTH`` when their lane leaves reset. The configuration
control answers ring requests only from 63 cycles after the core reset ends,
so an acknowledge that the reset cleared has left the ring's synchronizer
before the same request can be answered again.

A clock gate's enable includes the local reset, and ``mbist_mode`` where BIST
logic or an SRAM sits behind it, so a synchronous reset and MBIST always get
clock edges. No gate has BIST logic or an SRAM behind it, so no enable holds
``mbist_mode``. The test enable of every gate is ``scan_en``. The gates are
listed below with the cycles in which they open.

==========================================  ===============================  =====================================
Gate (per instance)                         Registers                        Enable besides the local reset
==========================================  ===============================  =====================================
``rpe_lane_fifo`` entry                     243-bit FIFO entry               entry written
``rpe_column`` stage                        five 48-bit write-stage runs     beat taken
``rpe_column`` length, row                  pick length, last end row        length load, run or mark taken
``rpe_column`` cache 0, cache 1             head cache entries               entry loaded
``rpe_column`` marks                        four 10-bit batch-end marks      mark pushed
``rpe_record_fifo`` head 0, head 1          record heads                     head loaded
``rpe_record_fifo`` marks                   four batch-end marks             mark pushed
``rpe_compactor`` start, end                range start, last end            range starts, segment valid
``rpe_lane_egress`` record, data            beat records, hop data           record loaded, insert or bus valid
``rpe_egress`` tags                         eight 10-bit beat tags           staging write to the group
``rpe_egress`` output data                  256-bit output stage entry       entry fetched
``rpe_lane_config`` bounds, table           lane shadows                     update load (no local reset)
``rpe_config_ctrl`` snapshot                status snapshot                  capture load (no local reset)
``rpe_ring`` section, status                ring bytes                       shift, clear or status load
==========================================  ===============================  =====================================

The marks and tags gates were added in release 1.2. The census of release
1.1 found those 2,008 flip-flops clocked in every cycle while they loaded
almost nothing on the workload (runs/ run 32). The merge's segment value
(768 flip-flops) also loads rarely, but its load follows the one-cycle pop
decision, so it stays ungated.

Every enable is a function of registered control and the reset, never of a
mode pin, so each gate's registers are timed in ``func`` and ``mbist`` as
in normal operation. In ``shift`` the test enable holds every gate open.
Both the flow's timer and sign-off's pass the clock through a gate whose
test enable is held at 1, so every register is timed in every mode
(runs/ run 34).

5.3  Modes
----------

The three timing modes are listed below. ``scan_en`` and ``mbist_mode`` are
set by case analysis in each.

=======  ========  ============  ===========  ==============  ============================================================
Mode     ``clk``   ``ring_clk``  ``scan_en``  ``mbist_mode``  Timed
=======  ========  ============  ===========  ==============  ============================================================
func     833 ps    10 ns         0            0               Functional paths, SRAMs through the collar's functional side
mbist    833 ps    10 ns         0            1               BIST engines through the collars into every SRAM
shift    10 ns     10 ns         1            0               Scan shift paths and lockup latches, clocks in phase
=======  ========  ============  ===========  ==============  ============================================================

No false or multicycle path is set on any SRAM path in any mode. In
``shift`` every scan flip-flop loads its scan input, so the hold of a D pin
fed from the other clock (ring bytes into the lane shadows, the snapshot
into the status bytes) is not timed there. Those paths are asynchronous
crossings in ``func`` and ``mbist``, with no hold check either. The scan
paths between the clocks, through the lockup latch, keep their checks.

6  Floorplan
============

6.1  Outline
------------

The outline is set by the lane pitch across and by the larger of the macro
stack and the utilization target in height. The lane pitch is two macro
widths, the halos on their pin sides, the channel and the gap between the
backs of two stacks. Utilization is standard-cell area after the scan swap
plus LEF macro area, over core area. The derivation is given below.

+--------------------------------+----------------------------------------------------+------------+
| Quantity                       | Derivation                                         | Value      |
+================================+====================================================+============+
| Macro area (LEF)               | 30 x 702.24 + 6 x 361.15 + 2 x 1,556.1 um2         | 26,346 um2 |
+--------------------------------+----------------------------------------------------+------------+
| Lane pitch                     | 1.0 + 16.72 + 2.0 + 23.56 + 2.0 + 16.72 + 1.0 um   | 63.0 um    |
|                                | (half back gap, macro, halo, channel rows, halo,   |            |
|                                | macro, half back gap)                              |            |
+--------------------------------+----------------------------------------------------+------------+
| Egress region                  | 1.0 + 33.25 + 2.0 + 14.75 + 1.0 um (edge gap,      | 52.0 um    |
|                                | staging bank, halo, rows, the part of lane 0's     |            |
|                                | halo west of its column)                           |            |
+--------------------------------+----------------------------------------------------+------------+
| Core width                     | 52.0 + 6 x 63.0 um                                 | 430.0 um   |
+--------------------------------+----------------------------------------------------+------------+
| Core height from the stacks    | 2.0 + 3 x 42.0 + 2 x 2.0 + 2.0 + 40.0 um (north    | 174.0 um   |
|                                | margin, three macros, two gaps, halo, south strip) |            |
+--------------------------------+----------------------------------------------------+------------+
| Core height at 62% with 21,000 | (21,000 + 26,346) / (0.62 x 430.0) um              | 177.6 um   |
| um2 of cells                   |                                                    |            |
+--------------------------------+----------------------------------------------------+------------+

The core height is the larger of 174.0 um and (A + 26,346 um2) /
(0.62 x 430.0 um), where A is the standard-cell area after the scan swap,
rounded up to whole rows (0.27 um). It is fixed at RTL freeze from the
measured area. At the planned area the core is about 430 x 178 um, an aspect
of about 2.4:1. The die is 2.16 um (eight rows) larger than the core on
every side. The 2.0 um gap between the backs of two stacks lies inside both
macros' halos, so no row is left in it.

6.2  Macros
-----------

Macros hang from the north edge of the core on the 2.16 um placement grid,
so that the M4 pins of both orientations land on tracks. Each macro's lower
edge is snapped down to the grid, which leaves 1.2 um between the 42 um
macros of a west stack. The east stack is 20 um shorter, and its macros
stand at least two halos (4.32 um) apart, so that the router reaches the
pins at the top edge of the selection queue. Pins of all three macro types
lie on M4 along the west edge in R0, so MY turns them east. The placement of
runs/ run 15 is given below, with x from the west edge of the core, the
lane column at x_L = 48.0 + 64.31 L um, and y of the lower edge from the
core's north edge at H.

=====================================  ==============  ======  ================  ==============
Macro                                  Type            Orient  x (um)            y (um)
=====================================  ==============  ======  ================  ==============
Column 0 storage of lane L             256 x 64        MY      x_L + 2.17        H - 43.2
Column 1 storage of lane L             256 x 64        MY      x_L + 2.17        H - 86.4
Column 2 storage of lane L             256 x 64        MY      x_L + 2.17        H - 129.6
Column 3 storage of lane L             256 x 64        R0      x_L + 45.42       H - 43.2
Output-run FIFO of lane L              256 x 64        R0      x_L + 45.42       H - 90.72
Selection queue of lane L              128 x 64        R0      x_L + 45.42       H - 116.64
Staging bank 0                         64 x 256        MY      0.0               H - 47.52
Staging bank 1                         64 x 256        MY      0.0               H - 95.04
=====================================  ==============  ======  ================  ==============

Macros stay in R0 and MY, so their M4 pins keep their direction. Every macro
has a halo of 2.16 um on each side, where no cell is placed. The pins of
both stacks of a lane face its channel (x_L + 18.89 to x_L + 45.42 um, 26.5
um between the macros and 22.2 um of rows inside the halos), which holds the
lane logic and the input FIFO. The egress logic stands below the staging
banks and in the 12.6 um of rows between them and the west stack of lane 0.
The floorplan script finds the macros by their instance
paths.

6.3  South strip and routing
----------------------------

The south strip is 40 um high across the whole core. It holds the pin
capture registers, the broadcast repeaters, the credit logic and
``tready`` flip-flops at the east end, the collection bus hop registers of
each lane under its column, and the egress output stage along the egress
pins at the west end. The broadcast (about 500 wires) runs on M4 and M6 in
the strip. The collection bus (about 270 wires) runs west on M6 over the
macro stacks, which block only M1 to M4. Signals use M1 to M7.

6.4  Pins
---------

The pins are placed by edge as below. Each edge's pins are spread evenly,
starting half a step from the core's corner.

======  =====  =======================================================================================
Edge    Layer  Pins, in order
======  =====  =======================================================================================
South   M5     West to east over the core width (434.16 um / 823 = 0.528 um a pin): ``m_tdata[0]`` to
               ``m_tdata[255]``, ``m_tkeep[0]`` to ``m_tkeep[31]``, ``m_tdest[0]`` to ``m_tdest[3]``,
               ``m_tlast``, then ``s0_tdata[0]``, ``s1_tdata[0]``, ``s0_tdata[1]``, ... ``s1_tdata[255]``,
               ``s0_tdest[0]``, ``s1_tdest[0]``, ... ``s1_tdest[4]``, ``s0_tlast``, ``s1_tlast``,
               ``m_tvalid``, ``m_tready``, ``s0_tvalid``, ``s0_tready``, ``s1_tvalid``, ``s1_tready``
West    M4     South to north from the core's south edge to one halo below the lower staging bank
               (77.76 um / 59 = 1.318 um a pin): ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``,
               ``ring_op``, ``ring_in``, ``ring_out``, ``ring_busy``, ``scan_en``, ``scan_in``,
               ``scan_out``, ``mbist_mode``, ``mbist_done``, ``mbist_fail``
North          none
East           none
======  =====  =======================================================================================

Each pin is 0.024 um wide and 0.288 um deep. The 59 west pins end below the
staging banks, whose M4 blockage would cut off a pin placed beside them.

7  Power grid
=============

The grid uses the rails and straps below. M7 straps are the block's supply
pins, and M8 and M9 are left to the tile grid.

=====  ===========  ===========  ================  ===========================================
Layer  Width (um)   Pitch (um)   Direction         Use
=====  ===========  ===========  ================  ===========================================
M1     0.018        0.54         Follows the rows  Cell rails
M2     0.018        0.54         Follows the rows  Cell rails
M5     0.12         5.4          Vertical          Over core and macros, to the macros' M4 pins
M6     0.288        5.4          Horizontal        Over core and macros
M7     0.544        5.44         Vertical          Supply pins, full height
=====  ===========  ===========  ================  ===========================================

Pitches are per net, with VDD and VSS offset by half a pitch. The grid
generator puts the M7 straps on the M7 track grid, so they stand 5.504 um
apart in the layout. 0.544 um is the widest M7 wire in the PDK's width
table. The tile's M8 straps are assumed
every 40 um per net. The IR analysis places its VDD sources on every VDD M7
strap at y = 20, 60, 100 and 140 um and its VSS sources on every VSS M7
strap at y = 40, 80, 120 and 160 um. The core runs from y = 2.16 to
177.12 um, so the north 37.1 um of each VDD strap and the south 37.8 um of
each VSS strap are fed from one end only. The feed
points are written from the routed DEF by scripts/ir_sources.py into
signoff/rpe.sources.toml. The 3% limit,
21 mV at 0.7 V, is the block's own drop from these feed points. The tile's
own drop is the tile's share.

The drop of a strap of width w and sheet resistance Rs, fed at both ends a
length L apart and loaded by a band of width p at current density J, is
J p Rs L^2 / (8 w). An end of length L fed from one side drops
J p Rs L^2 / (2 w). J is 4.3 uA/um2 for planning, above the 3.9 uA/um2 that
the macro powers of the requirements give over the macro area. It is
replaced by the power from the workload run's activity. The drop per rail is
derived below, with sheet resistances from the PDK's layer RC values.

========================================  ============  =======  =======  =======  =========
Part                                      Rs (ohm/sq)   p (um)   L (um)   w (um)   Drop (mV)
========================================  ============  =======  =======  =======  =========
M7 strap end, fed from one side           0.401         5.5      37.8     0.544    12.5
M6 strap                                  0.380         5.4      5.5      0.288    0.1
M5 strap                                  0.463         5.4      5.4      0.12     0.3
M2 rail                                   0.832         0.54     5.4      0.018    0.4
Vias M2-M5, M5-M6, M6-M7, one cut each                                             2.2
Total at average density                                                           15.5
========================================  ============  =======  =======  =======  =========

At the average density the drop is 15.5 mV of 21 mV, set by the strap ends.
Between two feed points an M7 strap drops 3.5 mV, and the total there is
6.5 mV. A strap end therefore stays within the limit up to about 1.35 times
the average density, and a region between feed points up to about three
times. The sign-off analysis with these feed points and the workload's power
gives the drop in the Integration notes, section 7.

8  Clock structure
==================

8.1  Trunk and taps
-------------------

The ``clk`` pin is at the south end of the west edge. The root is carried by
a matched wire to the middle of the south strip (x = 215 um), where the trunk
splits east and west with equal wire lengths and the same cells on each
branch. Two more binary splits end in eight taps, one for each 54 um column
of the core, and each register and gate joins the tap of its column. The
port registers (pin capture under the ingress pins, output stage at the west
end, handshake flip-flops at the east end) all sit in the strip close to the
trunk.

A trunk fed from the west end and balanced at SS drifts by about 72 ps
between the west and east port registers at FF, because repeated wire and
buffer stages scale differently between the corners. The split at the middle
keeps both ends alike, and the port registers must stay within 30 ps of the
mean clock arrival at every corner.

The trunk cells are BUFx12f, one every 110 um on the root line. About 400 um
of wire lies between the pin and each tap, and that wire set most of the
trunk's 230 ps at SS in release 1.1, so every trunk net is routed on M6 and
M7 with three times the layers' width and twice their spacing. All trunk nets
have the same rule, which keeps the branches matched.

8.2  Clock gates and the trees below the taps
---------------------------------------------

A clock gate of the netlist clocks up to 305 registers, and the registers
of some gates spread over several tap columns (the lane egress data over
as much as 305 x 139 um). Built as one leaf of one tap, such a gate needed
a tree of three or four levels below it, which crossed into the other taps,
and the tree builder delayed every other register of the tap to match. The
clock tree stage therefore copies each gate once for every tap column that
its registers reach. Each copy is an ICGx1, like the gate, with the gate's
clock, enable and test enable. It is placed at the centre of its column's
registers and joins that column's tap, and it opens in the same cycles as
the gate that the netlist holds. The cell that drives each enable is kept
whole through repair, so that the copies see the gate's own enable through
buffers alone, which the equivalence check relies on.

Copies are not made smaller than a column. A copy's clock pin (2.19 fF,
about four registers' worth) and the wire to it switch in every cycle,
while the tree below a gate switches only when the gate is open. In the
trial layouts, copies for clusters of 32 registers (1,843 gates) drew
2.1 mW more clock power than copies by column (510 gates) at the same leaf
slew, with no less insertion delay (runs/ run 36).

The tree builder then builds the trees below the gates and afterwards the
tree of each tap, with the gates as sinks whose delay it balances against
the registers. Its leaves aim at a clock slew of 55 ps at the registers at
SS, where release 1.1 aimed at 33 to 38 ps, against the limit of 60 ps at
TT, so each leaf drives more registers and the tree has fewer cells.

The leaf slew aim does not reach the upper nets of a tap's tree, which
spanned up to 120 um and gave 72 ps of slew at the gates hung on them, so no
wire between two cells of a tree is longer than 50 um.

The taps end at different latencies, since each tree is balanced on its
own. Buffers chained ahead of the earlier taps' cells bring each one to the
latest, judged at SS and FF at once. The tap cell still drives the tree that
was sized for it, because a small buffer driving a tree's upper net left up
to 87 ps of slew there.

8.3  SRAM clock pins
--------------------

SRAM clock pins are taken off the tree builder's macro tree and hung on the
register tree. A lead of 50 ps at SS shrinks to about 27 ps at FF, and SRAM
input hold needs about 63 ps with derate and uncertainty, so the lead is
chosen from the FF hold and SS setup reports of the clock-tree runs, and
hold repair pads the rest. Each SRAM gets a buffer of its own, a copy of
the leaf buffer nearest to it, fed from the net one level above that leaf.
The SRAM's clock then leads the registers beside it by about one buffer
stage: 10 ps at SS and 5 ps at FF on average, with none more than 33 ps
ahead (runs/ run 35). In release 1.1 the SRAMs were 15 ps behind the
registers at SS and 5 ps at FF, and their inputs held 2,576 delay cells.
The lead halved that padding and gave the SRAM read paths setup slack.

8.4  Other clocks and nets
--------------------------

The ``ring_clk`` tree is small, starts at the west edge and follows the
ring through the lanes. In ``shift`` both clocks are driven in phase, so its
tree is padded to the mean latency of ``clk``. ``scan_en`` gets its own
buffer tree.

8.5  Targets
------------

The clock tree's targets are listed below. The mean insertion delay is a
target of release 1.2 (555.0 ps in release 1.1), set by the trunk and the
depth of the trees below the taps.

==========================================  ==========  ===========================
Figure                                      Target      Measured by
==========================================  ==========  ===========================
Port registers from the mean arrival        30 ps       clock check, every corner
Mean ``clk`` insertion at the registers     420 ps      clock check, SS
Clock slew at clock pins                    60 ps       slew check, TT
==========================================  ==========  ===========================

9  Timing budgets
=================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 25 ps
setup uncertainty and 8 ps hold uncertainty, in every mode. SLVT cells are at
most 28% of all cells. The port budgets are listed below. Inputs are driven
by BUFx4 and outputs load 5 fF.

+--------------------------+--------+----------------------------+--------------------------------+
| Ports                    | Modes  | External budget            | Left inside the block          |
+==========================+========+============================+================================+
| ``s0_*``, ``s1_*``,      | all    | input delay 333 ps (40%)   | 475 ps less setup and derate   |
| ``m_tready`` in          |        |                            |                                |
+--------------------------+--------+----------------------------+--------------------------------+
| ``m_*``, ``s0_tready``,  | all    | output delay 375 ps (45%)  | 433 ps for clock insertion,    |
| ``s1_tready`` out        |        |                            | clock to Q and wire            |
+--------------------------+--------+----------------------------+--------------------------------+
| ``ring_*``,              | all    | 5 ns of 10 ns              | 5 ns less uncertainty          |
| ``ring_busy`` included   |        |                            |                                |
+--------------------------+--------+----------------------------+--------------------------------+
| ``scan_in``,             | shift  | 50% of 10 ns               | 5 ns less uncertainty          |
| ``scan_out``             |        |                            |                                |
+--------------------------+--------+----------------------------+--------------------------------+
| Every other timed port   | all    | 40% in, 45% out            | as for the data ports          |
+--------------------------+--------+----------------------------+--------------------------------+

The paths to watch are listed below with their estimates before placement.

+------------------------------------+----------------------------------------------------------+
| Path                               | Plan                                                     |
+====================================+==========================================================+
| Merge loop                         | One cycle, about 12 levels (section 3.2)                 |
+------------------------------------+----------------------------------------------------------+
| Broadcast from the pin capture to  | About 550 ps, repeated on M4 and M6                      |
| the farthest lane FIFO             |                                                          |
+------------------------------------+----------------------------------------------------------+
| Credit return from lane 5 to the   | About 690 ps, one register may be added (section 3.1)    |
| ``tready`` flip-flops              |                                                          |
+------------------------------------+----------------------------------------------------------+
| ``m_tready`` from the east pin to  | About 400 um, on M6 or M7 with low-Vt repeaters          |
| the west select                    |                                                          |
+------------------------------------+----------------------------------------------------------+
| ``m_tvalid`` to the east pin       | Launched from a copy flip-flop at the east end           |
+------------------------------------+----------------------------------------------------------+
| SRAM reads through the collars     | About 220 ps clock to Q at SS, little logic before a     |
|                                    | flip-flop                                                |
+------------------------------------+----------------------------------------------------------+

9.1  Hold padding
-----------------

Hold is repaired with delay cells after the clock tree, after global
routing and in the ECO stage. Release 1.1 held 17,494 of them. Their causes
by class of endpoint (runs/ run 32) and the fix of each cause are listed
below.

=================  ======  ============================================  ==========================================
Class              Cells   Cause                                         Fix
                   in 1.1
=================  ======  ============================================  ==========================================
Ring               4,663   ``shift`` timed the D pins of the lane        Not timed in ``shift``, where no scan
                           shadows from the ring bytes, two trees with   flip-flop captures D (section 5.3)
                           no common path
Same tap           3,232   Skew and derate below the common point of     Gate copies at the leaves, so a register
                           two registers, deep under the clock gates     pair shares all but the last levels
Across taps        2,768   Derate on the part of the trunk and tap       Shorter trunk and tap trees
                           trees that two taps do not share
Scan input         2,653   Scan links between leaves whose common point  Gate copies keep each leaf local, and the
                           lay high in a gate's tree                     chains are stitched again by leaf
SRAM input pin     2,576   The SRAM's 50 ps hold with its clock 15 ps    SRAM clock arrival chosen from the tree
                           after the registers at SS, 5 ps at FF         runs' reports (section 8.3)
Input port path    1,571   Minimum input delay 0 from the mean arrival,  Shorter insertion, so a smaller derate;
                           which carries no derate, against a capture    hold repair keeps a setup margin, so no
                           clock of 360 ps derated by 5% at FF           cell lands on a setup-critical branch
MBIST only         31      Collar paths                                  As for same tap
=================  ======  ============================================  ==========================================

Hold repair keeps 10 ps of setup slack at every stage, so where a hold
miss shares a branch with a setup-critical path (``s0_tdest`` into the
ingress credits, runs/ run 26) its cells go onto the branch that only the
short path takes. The hold margin stays 0 at the tree and after global
routing and 3 ps in the ECO stage. The ports keep their minimum input
delay of 0 from the mean arrival (Integration notes, section 3), so ingress
hold is fixed inside the block.

10  MBIST and scan
==================

10.1  MBIST
-----------

Each lane has one engine with an 8-bit address that drives the six collars
of the lane in parallel, and the egress packer has one with a 6-bit address
for both staging banks. The engines run March C- with a solid background,
one operation per cycle: up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
down(r1,w0), up(r0). That is 10N operations, 2,560 cycles for the 256-deep
macros, which set the length of the run against the limit of 20,000 cycles.
The 128-deep selection queue follows its lane's sequence, and its wrapper
masks the chip enable and the compare at addresses 128 and above, because
address 128 would alias location 0 and fail a good macro. The upper half of
the sequence therefore neither writes nor judges that macro. Each collar
keeps a sticky fail bit. ``mbist_done`` is all engines done and
``mbist_fail`` the OR of the 38 fail bits, both registered. The fail bits
are read through a ring capture while ``mbist_mode`` is still high, before
the core reset that ends the test clears them. The ring works as usual
during the test. In ``func``, ``mbist_done`` and ``mbist_fail`` stay low.

10.2  Scan
----------

Every flip-flop except the synchronizers is replaced by SDFHx1 after the
floorplan and stitched by location into 16 chains after global placement,
from ``scan_in[k]`` to ``scan_out[k]``. Chains are balanced within 5%. The
flip-flops are ordered by clock domain, ``ring_clk`` first, and then by
height. The ring's flip-flops (1,914) fill most of chain 0, which is topped
up with the lowest ``clk`` flip-flops, so no chain crosses between the
domains more than once. The crossing passes through a DLLx1 lockup latch on
``ring_clk`` (``scan_lockup_0``), placed beside the last ring flip-flop of
chain 0 on that flip-flop's clock leaf, and it adds no shift cycle. A buffer
drives the first flip-flop of each chain from ``scan_in[k]``, and another
drives ``scan_out[k]`` from the last one. SDFHx1 has only the inverting
output QN, so every flip-flop inverts the bit it passes on, while the latch
and the buffers do not. A chain of odd length returns its bits complemented.
Once the clock trees stand, the flip-flops of each domain are regrouped by
the clock leaf net that drives them and the chains are stitched again with
the same ends, lengths and latch, so that neighbours in a chain share a leaf
and need no hold padding in shift. In ``shift`` both clocks are driven in
phase at 10 ns and declared synchronous, so the lockup paths are timed.
``scan_in[0]`` is timed against ``ring_clk`` and the other scan ports
against ``clk``. No chain ends on a synchronizer's first stage, and each
chain ends on a flip-flop with a reset, so ``scan_out`` is known after
reset. The data ports toggle during shift, and the data mover ignores them.

``make scan-check`` shifts through every chain of the routed netlist and
gives the chain lengths, which the re-stitch also writes to
reports/3_cts_scan_restitch.rpt. The ``mbist`` and ``shift`` constraints
are handed off as ``rpe_top_mbist.sdc`` and ``rpe_top_shift.sdc``, written
by ``make sdc`` into the views folder.

11  Verification
================

The reference model (``model/``) and this specification come before the
RTL. The self-checking testbench is written from the Interface specification
by someone other than the RTL's author. It runs in Verilator and in the
simulator, compares every egress record with the model stream by stream,
checks the delivery rules at the ports, and fails a run when a lane with
queued input emits no segment for 1,000 cycles. Its runs are listed below.

==================  ==========================================================================================
Run                 What it covers
==================  ==========================================================================================
``workload``        Sustained traffic inside the envelope: ingress over all 24 columns, a merge phase at one
                    segment per lane per cycle, an egress phase with four producing lanes, and a burst phase in
                    which two columns each take part in half of the segments. Prints
                    ``FIGURE segments_per_lane_cycle``, ``FIGURE ingress_runs_per_cycle``,
                    ``FIGURE egress_runs_per_cycle`` and ``FIGURE burst_segments_per_lane_cycle`` over stated
                    steady windows, and gives the activity for power. The segment rates are measured between
                    closings of the input ports with equal stores (Interface specification, section 6). The
                    traffic lies inside the envelope, where one segment per lane cycle is promised, and such a
                    window has no edge loss, so the run fails on any lane cycle without a segment in the merge
                    and burst windows.
``mbist``           March C- on fault-free models, all 38 fail bits clear, fail bits read by a capture with
                    ``mbist_mode`` high. Prints ``FIGURE mbist_cycles``.
``mbist_fault``     Stuck-at bits in a selection queue, a column SRAM, an output-run SRAM and a staging bank
                    (bit 255), and transition faults in a column SRAM (cannot rise) and a staging bank (cannot
                    fall), setting exactly their six fail bits and ``mbist_fail``. ``make mbist-sweep``, outside
                    CI, plants one fault at a time in each of the 38 macros (first, middle and last address, a
                    low, a high and the top bit, stuck-at 0 and 1, cannot rise and cannot fall).
``random``          Seeds 1 and 2. Random legal traffic with random back-pressure on both sides, heavy skew
                    between columns in row order, one port paused for 500 cycles, bad-lane beats.
``resets``          Each reset alone and both together in mid-traffic at their minimum lengths, from a random
                    start state, a core reset at each cycle of an update and of a capture, a ring reset at
                    each ring cycle of both, an access in the first cycle after each reset, port close at a
                    clock edge with no transfer into logic in reset, credits restored after drain.
``ring``            Shift, update and capture, operations while busy, the first operation after a ring reset,
                    an update issued during a core reset, updates during continuous staggered traffic on all
                    lanes checked against both configurations, a ring reset during an update, two errors with
                    a capture between them and an error in the capture's cycle.
``errors``          Bad lane, mismatch (including a column with no rows), overflow across 2^32 - 1, and a broken
                    row order that raises the order error, each read back through the ring.
``batches``         Back-to-back batches with backlog, a first run longer than the previous batch, ``tlast``
                    beats with 0 to 4 runs, zero-row batches, a batch whose last record fills a beat, short
                    batches of one beat per column, a column that changes port between batches in adjacent
                    cycles, and more than 256 output runs a lane followed by short and zero-row batches with
                    ``m_tready`` held low in single-lane phases.
``hot_column``      A column taking part in every segment, outside the envelope. Prints its rate.
``egress``          Three lanes producing both kinds, all lanes backlogged with one kind, lane 5 alone with
                    the other lanes idle, 300 segments of filter 1 with alternating branch, a staging bank
                    conflict right after an ``m_tready`` stall.
``credit``          One-run beats to lane 5 at one per cycle over its four columns, ``tready`` high in every
                    cycle, transfer-to-``tready`` latency no more than 5, both ports to one lane in one cycle.
==================  ==========================================================================================

The project's own scripts, run by ``make signoff``, add a scan shift
simulation through every chain, a four-state simulation from an unknown
state with every clock-gate enable low in which no control output is unknown
after reset, flat timing, and the checks of section 12 that the sign-off
command does not make.

12  Sign-off
============

The level is ``rpe``. Its configuration includes the locked limits, with
clocks ``clk`` and ``ring_clk`` and modes ``func``, ``shift`` and ``mbist``,
``func`` first. The make targets are listed below.

=========================  ====================================================================================
Target                     Result
=========================  ====================================================================================
``make synth``             Synthesized netlist, per-module flip-flop and cell counts
``make floorplan``         Outline, macros by query with their halos, pins, power grid, scan swap
``make place``             Placement, scan stitching, utilization with LEF macro areas and SDFHx1 area
``make check-floorplan``   Utilization, keep-outs, pin sides, macro orientation, chains and routing layers
                           held to this specification
``make signoff``           Every level from a clean checkout to GDS, the sign-off command and the project's
                           scripts (utilization, SLVT share, chain balance and shift simulation, port-register
                           skew and insertion delay at SS and FF, clock slew where the constraints limit it,
                           four-state reset check)
=========================  ====================================================================================

Continuous integration runs the design and bench checks and the flow at
full size through detailed routing, followed by an equivalence check of the
last netlist against the RTL. The design is signed off when one
``make signoff`` run passes at every level and the project's scripts pass.
Until then each miss is listed with its figure.

13  RTL freeze and outline
==========================

The RTL is frozen at commit f489f1d. Later RTL changes need a reason from a
report, a review or a failing test, named in their commit. The outline
follows from 62% utilization at that RTL, with 20,598 um2 of standard cells
after the scan swap and 26,346 um2 of macros (runs/ run 15). It is listed
below.

==========================  ===================  ==============
Quantity                    Value                Area
==========================  ===================  ==============
Core                        434.16 x 174.96 um   75,960.6 um2
Die                         438.48 x 179.28 um   78,610.9 um2
Utilization at placement    61.8%
==========================  ===================  ==============

Both sides are multiples of the 2.16 um placement grid, and the die is 2.16
um larger than the core on every side.
