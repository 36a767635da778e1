========================================================
Interface specification: run-length predicate evaluator
========================================================

1  Function
===========

The run-length predicate evaluator (``rpe_top``) receives run-length encoded
columns from the tile's data mover on two 256-bit AXI4-Stream inputs and
returns output runs and qualifying row ranges on one 256-bit AXI4-Stream
output. Six lanes (``LANES`` in ``rpe_pkg``) work independently of each
other. Each lane takes four columns, cuts their rows into segments over which
every column holds one value, tests each column's value against a range,
looks up the four results in a 16-entry truth table, and compacts the results
into output runs (record kind 0) and selection ranges (record kind 1).

Data moves in batches. One batch of one lane consists of one stream of beats
for each of its four columns, each stream closed by a beat with ``tlast``.
Rows count from 0 in every batch.

A byte-wide configuration ring on its own clock carries the bounds and truth
tables into the lanes and reads back a status snapshot. Memory BIST and scan
are reached through their own pins.

2  Ports
========

The ports are listed below. Inputs in the ``clk`` domain are sampled at the
rising edge of ``clk``, and outputs in that domain change only after it. The
ring ports work the same way on ``ring_clk``. Port timing budgets are given
in the Specification, section 9.

============  ===  =====  ========  ====================================================
Port          Dir  Width  Clock     Description
============  ===  =====  ========  ====================================================
clk           in   1      none      Core clock, 833 ps in functional and MBIST modes, 10 ns in scan shift
rst_n         in   1      async     Core reset, active low, synchronized inside (section 8.1)
ring_clk      in   1      none      Ring clock, 10 ns, asynchronous to ``clk``
ring_rst_n    in   1      async     Ring reset, active low, synchronized inside (section 8.2)
s0_tdata      in   256    clk       Ingress port 0 data, five runs (section 3.1)
s0_tdest      in   5      clk       Bits 4:2 lane, bits 1:0 column
s0_tlast      in   1      clk       Last beat of one column's stream for the batch
s0_tvalid     in   1      clk       Port 0 beat valid
s0_tready     out  1      clk       Port 0 ready, from a flip-flop
s1_tdata      in   256    clk       Ingress port 1, as port 0
s1_tdest      in   5      clk       As ``s0_tdest``
s1_tlast      in   1      clk       As ``s0_tlast``
s1_tvalid     in   1      clk       Port 1 beat valid
s1_tready     out  1      clk       Port 1 ready, always equal to ``s0_tready``
m_tdata       out  256    clk       Egress data, record i in bits 64i+63:64i (section 5)
m_tkeep       out  32     clk       Eight bits per record, all ones for a valid record
m_tdest       out  4      clk       Bit 3 record kind, bits 2:0 lane
m_tlast       out  1      clk       Last beat of one lane's records of one kind for the batch
m_tvalid      out  1      clk       Egress beat valid, from a flip-flop
m_tready      in   1      clk       Egress ready
ring_op       in   2      ring_clk  0 hold, 1 shift, 2 update, 3 capture (section 7.1)
ring_in       in   8      ring_clk  Byte shifted into ring position 0
ring_out      out  8      ring_clk  Ring position 237
ring_busy     out  1      ring_clk  Operations are ignored while high
scan_en       in   1      static    Scan shift enable
scan_in       in   16     shift     Scan chain inputs, one per chain
scan_out      out  16     shift     Scan chain outputs, one per chain
mbist_mode    in   1      static    Memory BIST mode, changed only while ``rst_n`` is low
mbist_done    out  1      clk       Every BIST engine has finished
mbist_fail    out  1      clk       At least one macro failed
============  ===  =====  ========  ====================================================

3  Ingress
==========

3.1  Beat format
----------------

An ingress beat carries five runs of one column. Its fields are listed below
for run k, k = 0 to 4.

==============  ==========================================
Bits            Field
==============  ==========================================
48k+47:48k+16   value of run k, unsigned 32 bits
48k+15:48k      length of run k in rows, unsigned 16 bits
255:240         reserved, not read
==============  ==========================================

The runs of a beat are in row order, run 0 first. A run of length 0 is
padding and is dropped wherever it stands in the beat. A ``tlast`` beat may
hold only padding, which closes a column that has no more rows in the batch.
The inputs have no ``tkeep``, ``tstrb``, ``tid`` or ``tuser``.

3.2  Handshake
--------------

A beat is transferred at a rising ``clk`` edge where ``tvalid`` and
``tready`` of its port are both high. The data mover keeps to AXI4-Stream:
once ``tvalid`` is high, it and the payload stay unchanged until the
transfer. ``s0_tready`` and ``s1_tready`` are loaded from one condition at
every edge, so they are equal in every cycle. While they are high, a beat
on either port for any lane is accepted, and both ports may address the
same lane in the same cycle.

``tready`` is high only while the block is out of reset, configured
(section 7.4) and not in MBIST mode. It is then loaded at each edge by the
rule below, in which room counts the free entries of a lane's input FIFO
less the beats on their way to it.

==================  =========================================================
``tready`` before   ``tready`` after the edge is high where
==================  =========================================================
high                every lane has room for two more beats after the beats
                    accepted in the cycle
low                 every lane has room for the beats that wait for it on
                    the ports, and for one more beat for each port whose
                    ``tvalid`` is low
==================  =========================================================

The second row reads ``tvalid`` and ``tdest`` of the cycle before the edge,
and relies on a waiting beat staying unchanged. A full lane therefore holds
the ports while a beat for it waits or while either port presents no beat.
The ports close only by the first row, so they close at one room threshold. The credit loop is
short enough that a lane which passes each beat on in the cycle after it
arrives keeps up with one beat per cycle on one port, with ``tready`` high in
every cycle. This holds at the farthest lane (lane 5).

3.3  Destination and the bad-lane drop
--------------------------------------

``tdest[4:2]`` selects the lane and ``tdest[1:0]`` the column. Lanes 0 to
LANES - 1 exist. A beat addressed to a higher lane number is accepted like
any other, then dropped, and sets the bad-lane bit (section 7.3). It has no
other effect, and it does not count in the delivery rules below.

3.4  Delivery rules
-------------------

The data mover must keep the three rules below. The block relies on them to
make progress, and the testbench checks them at the ports.

The rows delivered on a column are the sum of the lengths of the runs in that
column's beats accepted in earlier cycles of the current batch (padding adds
0). They start at 0 with every batch.

1. Row order within a batch. A beat for lane L, column c may be presented
   only while the rows delivered on c are no more than the rows delivered on
   every other column of lane L that has not yet delivered its ``tlast``
   beat for the batch. The rule is evaluated in the cycle in which the beat is
   first presented. It then stays true until the beat is accepted, because
   only beats of column c, which queue behind it on the same port, can add
   rows to c.
2. Batch order. Each column delivers exactly one ``tlast`` beat per batch. A
   beat of batch n+1 of lane L may be presented only in a cycle after the one
   in which the last of lane L's four ``tlast`` beats of batch n was
   accepted.
3. One port per column. Every beat of one column in one batch uses the same
   port. A column may use the other port in the next batch, which rule 2
   makes safe, because the first beat of the next batch is then accepted in a
   later cycle than the ``tlast`` beat before it.

Beats of different lanes interleave freely on both ports, and every first
beat of a batch is legal under rule 1, since all columns start at row 0.

Where rule 1 is broken, one column's storage can fill while the lane waits
for a run of another column. The lane then sets its order error bit, and the
block can stop accepting beats for every lane until a core reset. Where
rule 2 or 3 is broken, batches of that lane are mixed and its output is
undefined until the next core reset. A missing ``tlast`` beat leaves that
column one batch out of step until the next core reset.

4  Batches, segments and results
================================

4.1  End rows
-------------

Rows count from 0 at the start of every batch. A run of length L on a column
that has delivered T rows before it covers rows T to T+L-1, and its end row
is T+L-1. The column total of a batch is the number of rows delivered on the
column when its ``tlast`` beat has been taken.

4.2  Batch end and mismatch
---------------------------

A lane's batch ends when all four columns have delivered their ``tlast``
beat. Where the four column totals are equal, the batch has that many rows.
Where they differ, the batch has as many rows as the smallest total. Segments
are produced up to that row, the remaining runs of the other columns up to
their ``tlast`` are discarded, and the lane's mismatch error bit is set. A
column whose batch holds only padding has a total of 0, so the lane's batch has no
rows.

4.3  Overflow
-------------

A batch holds at most 2^32 - 1 rows, rows 0 to 0xFFFFFFFE. A run with
T + L > 2^32 - 1 is clipped. Its end row becomes 0xFFFFFFFE, the lane's
overflow error bit is set, and every later run of that column in the batch is
dropped like padding. The column total is then 2^32 - 1, and the batch ends by
section 4.2, with a mismatch where another column's total differs.

4.4  Segments and the predicate
-------------------------------

Within a batch, the rows are cut into segments at every end row of every
column. A segment ends at the smallest end row among the current runs of the
four columns and starts at the previous segment's end row plus one, or at row
0 for the first segment of the batch. Its values are the four columns' values
over those rows.

Column c passes when ``lo_c <= value_c <= hi_c``, compared unsigned over
32 bits. The index ``{in_3, in_2, in_1, in_0}`` selects entry i of the
48-bit truth table, which is table bits 3i+2:3i. Bit 3i of the table is the
filter bit and bits 3i+2:3i+1 are the branch. Every segment of one batch is
evaluated with one configuration (section 7.4).

4.5  Output runs and selection ranges
-------------------------------------

Consecutive segments of one batch with equal filter bit and branch merge into
one output run. The first output run of a batch starts at row 0 and each
later one at the end row of the run before it plus one. The last one ends at
the last row of the batch, so the output runs cover the batch exactly.

Consecutive segments with filter bit 1 merge into one selection range,
whatever their branch. Ranges never span batches, and two ranges of one batch
are separated by at least one row with filter bit 0.

A batch with at least one row gives at least one output run and any number of
selection ranges. A batch of 0 rows gives neither.

5  Egress
=========

5.1  Records
------------

Every record is 64 bits. The output-run record (kind 0) is laid out as
follows.

======  ======================================
Bits    Field
======  ======================================
31:0    end row of the run, inclusive
32      filter bit
34:33   branch
63:35   zero
======  ======================================

The selection record (kind 1) is laid out as follows.

======  ======================================
Bits    Field
======  ======================================
31:0    start row of the range
63:32   end row of the range, inclusive
======  ======================================

5.2  Beats
----------

An egress beat carries up to four records of one lane and one kind, and
``m_tdest`` is ``{kind, lane}``. Record i lies in ``m_tdata[64i+63:64i]`` and
is valid where ``m_tkeep[8i+7:8i]`` is all ones. Records fill from record 0
upwards, so ``m_tkeep`` is always one of 0x00000000, 0x000000FF, 0x0000FFFF,
0x00FFFFFF and 0xFFFFFFFF. Bytes whose ``m_tkeep`` bit is low carry no
defined value, and a receiver ignores them.

5.3  The tlast rule
-------------------

The records of one lane and one kind for one batch are sent in beats of four.
A beat with fewer than four records is sent only when it carries the last
record of that batch and kind. ``m_tlast`` is set on the beat that carries
the last record of the batch for that kind, also where that record fills the
beat, and no empty beat follows it. A batch with no record of a kind gives one
beat of that kind with ``m_tkeep`` all zero and ``m_tlast`` set.

A batch with R records of one kind therefore gives max(1, ceil(R/4)) beats of
that kind, and only the last has ``m_tlast``. A batch of 0 rows gives one
empty ``m_tlast`` beat of each kind.

5.4  Order
----------

Order is kept within each stream of one lane and one kind: batches in order,
and records in row order within a batch. The order between streams is free,
including between the two kinds of one lane.

5.5  Handshake
--------------

A beat is transferred at a rising ``clk`` edge where ``m_tvalid`` and
``m_tready`` are both high. ``m_tvalid`` comes from a flip-flop and never
depends on ``m_tready``. Once ``m_tvalid`` is high, it and the payload stay
unchanged until the transfer, except at a core reset (section 8.1).
``m_tready`` may stay low for any time. The block then holds its results,
``tready`` on the inputs eventually falls, and no record is lost. While
``m_tready`` is high and beats are waiting, the egress sends one beat per
cycle.

6  Throughput
=============

Each rate of the block holds for traffic inside the envelope given below.

+----------------------+------------------------------------------------------------------------+
| Rate                 | Condition                                                              |
+======================+========================================================================+
| 10 runs per cycle at | Both ports deliver beats of five runs in every cycle, spread over at   |
| the ingress          | least ten columns, because a column unpacks one run per cycle. Inside  |
|                      | the segment envelope a lane takes at most two runs per cycle, so ten   |
|                      | runs per cycle need at least five lanes.                               |
+----------------------+------------------------------------------------------------------------+
| 1 segment per cycle  | No column takes part in more than half of the lane's segments, or one  |
| in each lane         | column takes part in more while the lane's other columns already hold  |
|                      | their runs and its runs bypass its storage (it holds no backlog when   |
|                      | they arrive). A column that takes part in every segment while it holds |
|                      | a backlog limits the lane to about one segment every two cycles.       |
+----------------------+------------------------------------------------------------------------+
| 4 records per cycle  | At least four lanes produce records, or three lanes produce both       |
| at the egress        | kinds, and ``m_tready`` is high. A lane produces at most one record of |
|                      | each kind per cycle.                                                   |
+----------------------+------------------------------------------------------------------------+

The segment rate is missed where both ports choose uniformly at random
among the legal beats of all lanes, with two columns of each lane in half
of its segments. The lowest lane then forms 0.916, 0.745 and 0.713 segments
per lane cycle at three, six and seven lanes, against 1.000 with the lanes
taken in turn. Under a random choice each lane gets its share of the beats
only on average, and the lead of one lane over another grows over a batch
like a random walk. A lane that falls behind by more than it holds runs
dry, while the lanes ahead are full and hold the ports on their waiting
beats. A column that holds a backlog uses its storage's single port in
every cycle, one write and one read per run, so a lane holds its lead only
in its five-entry input FIFO and the column write stages. A queue model of
the ports alone (``scripts/lane_order_bound.py``) gives the lowest of six
lanes 0.78 with five beats of buffer a lane, 0.95 with 40 and 0.98 with 160,
so no buffer that fits the block gives one segment per cycle in every lane
under this order.

The egress rate is missed where busy lanes produce records at unequal
rates, with the lanes taken in turn. Four lanes at one output run per
segment beside two or three lanes that give three records every 40 rows
send 3.75 to 3.88 records per cycle, and two lanes at 1.5 records per
segment beside one at about one record send 3.84 to 3.87. A lane that waits
for its bus slot stops its merge, because its output-run FIFO takes a push
in every cycle and its column storage a pop every two, each on one SRAM port
with no cycle to spare, and the merge restarts too late for its next slot.
A quiet lane asks for slots as soon as a record arrives, and the slots that
the last lane on the bus leaves empty are lost. In the second case the
third lane also needs 6% more beats on port 0 for each row than the other
two, whose full input FIFOs hold the ports while the lanes are taken in
turn, so that lane runs at 0.940 of the others with any finite buffer and
the traffic gives at most 3.955 records per cycle.

The segment rate is seen at the ports only while the merge back-pressures
the inputs. A segment counts as formed once the runs that close it have been
accepted, so the count over a window is the number of segments merged plus
the change in the segments that the lanes hold but have not yet merged. The
rate is therefore measured between two cycles that find every lane holding
the same. Both are closings of the input ports, cycles in which
``s0_tready`` and ``s1_tready`` are low after being high in the cycle
before, because the ports close at one room threshold (section 3.2). The
window ends at the last closing of the back-pressured stretch and starts at
the first closing whose preceding 64 cycles of ``tready`` equal the 64
cycles before the last one, so that both ends stand at the same point of the
ports' pattern. It counts the cycles from its first closing up to the last
one, and the cycle of the last closing is not counted. The measurement rules
are listed below.

=================================  ==================================================================
Case                               Rule
=================================  ==================================================================
First closing of a stretch         Taken only where its history matches, because it follows the fill
                                   from open ports and finds the lanes holding less than at later
                                   closings
Window under 90% of the stretch    The rate is taken over the whole phase, from its first accepted
                                   beat to its last output beat, with the fill and drain, and so it
                                   is where no closing matches. A lane that loses a merge cycle while
                                   other lanes set the threshold keeps the loss in its own store, and
                                   the ports show it only as a changed pattern.
=================================  ==================================================================

Inside the envelope the pattern is steady, and the lanes form one segment in
every lane cycle of the window.

7  Configuration ring
=====================

7.1  Operations and ring_busy
-----------------------------

The ring is a shift register of ``RING_BYTES`` = 10 + 38 x LANES bytes (238
at six lanes), clocked by ``ring_clk``. Position 0 is next to ``ring_in`` and
position ``RING_BYTES`` - 1 drives ``ring_out``. The positions and counts
below are those of six lanes. ``ring_op`` is sampled at every rising
``ring_clk`` edge. An operation is taken at an edge where ``ring_op`` holds it
and ``ring_busy`` is low. At an edge where ``ring_busy`` is high, ``ring_op`` is ignored and
nothing is queued. The operations are listed below.

=======  =======  ================================================================
Code     Name     Action at the edge that takes it
=======  =======  ================================================================
0        hold     The ring keeps its contents
1        shift    Position 0 takes ``ring_in`` and position i takes position i-1
2        update   Starts an update (section 7.4), and ``ring_busy`` rises
3        capture  Starts a capture (section 7.5), and ``ring_busy`` rises
=======  =======  ================================================================

``ring_busy`` comes from a flip-flop. It rises at the edge that takes an
update or a capture, so the next edge takes nothing, and it falls when the
handshake with the core has completed. Its length depends on the core and is
not fixed, so the host polls it. It is also high during a ring reset and after
it (section 8.2). The lane sections of the ring do not change while
``ring_busy`` is high, except at a ring reset.

7.2  Ring positions
-------------------

The ring positions are assigned as below.

====================  =========================================================
Position              Content
====================  =========================================================
k, k = 0 to 9         Status byte k, snapshot bits 8k+7:8k (section 7.3)
10 + 38L + j          Lane L byte j, L = 0 to LANES - 1, j = 0 to 37
====================  =========================================================

The bytes of one lane are laid out as below, for column c = 0 to 3. Multibyte
values are little-endian.

==============  =========================================================
Byte j          Content
==============  =========================================================
8c to 8c+3      ``lo_c``, byte 8c holds bits 7:0
8c+4 to 8c+7    ``hi_c``, byte 8c+4 holds bits 7:0
32 to 37        Truth table bits 47:0, byte 32 holds bits 7:0
==============  =========================================================

After n taken shifts, ``ring_out`` shows the byte that was at position
237 - n before the first of them. In a load of 238 shifts, the byte given on
``ring_in`` at the m-th shift (m = 1 to 238) ends at position 238 - m. A full
load therefore sends lane 5 byte 37 first and status byte 0 last, and reads
out the old ring in the same order. The status section is written only by a
capture, so the bytes shifted into positions 0 to 9 have no effect.

7.3  Status snapshot
--------------------

The status snapshot holds 80 bits, listed below. The positions are those of
LANES = 6. For other values the fields keep this order and are packed from
bit 0, with LANES bits in each per-lane field.

========  ================================================================  ===================
Bits      Content                                                           Cleared by
========  ================================================================  ===================
35:0      MBIST fail of lane L macro m at bit 6L+m (section 9.2)            core reset
36        MBIST fail of staging bank 0                                      core reset
37        MBIST fail of staging bank 1                                      core reset
38        ``mbist_done``                                                    core reset
39        configured, an update has completed since the last core reset     core reset
45:40     lane L idle at bit 40+L, state at the capture                     live state
46        bad-lane error                                                    core reset, capture
52:47     order error of lane L at bit 47+L                                 core reset, capture
58:53     mismatch error of lane L at bit 53+L                              core reset, capture
64:59     overflow error of lane L at bit 59+L                              core reset, capture
79:65     zero                                                              never set
========  ================================================================  ===================

A lane is idle when it holds no beat, run, segment or record and has no batch
open. Records that have left the lane for the egress staging banks no longer
count. A beat that holds only padding and no ``tlast`` opens no batch and
leaves the lane idle. The error bits are sticky. Each is set by its event,
described below, and cleared by a core reset or by the capture that reports
it.

==============  =====================================================  ==================================================
Error           Event                                                  Effect on the data
==============  =====================================================  ==================================================
bad lane        beat addressed to a lane that does not exist (3.3)     the beat is dropped
order           a column's storage is full while its lane waits for a  the lane, and through ``tready`` every lane, can
                run of a column that has none (section 3.4)            stop until a core reset
mismatch        column totals of a batch differ (section 4.2), set     the batch ends at the smallest total
                once one column has ended while another still holds
                rows of the batch, which can be before the batch's
                last ``tlast`` beat
overflow        a column total exceeds 2^32 - 1 (section 4.3)          the run is clipped and later runs are dropped
==============  =====================================================  ==================================================

7.4  Update
-----------

An update carries the lane sections of the ring into the lanes. Seen from
outside, it runs as follows.

1. The host shifts the configuration into the lane sections.
2. The host issues update, and ``ring_busy`` rises at that edge.
3. Each lane loads its bounds and truth table from its own ring bytes at its
   first batch boundary after the request reaches it. An idle lane loads at
   once, and a lane with a batch open loads when that batch ends, so every
   segment of one batch is evaluated with one configuration. A lane that is
   still merging a batch whose ``tlast`` beats were all taken loads when its
   merge ends that batch.
4. When every lane has loaded, the configured bit is set and the handshake
   completes, and ``ring_busy`` falls.

An update leaves the ring unchanged. It completes only after the batch that
each lane had open when the request reached it has ended, so the data mover
must finish those batches, and ``ring_busy`` stays high until then. Traffic
continues on every lane meanwhile.

Each lane changes to the new configuration at one batch boundary. Every batch
whose first beat is accepted after ``ring_busy`` has fallen uses the new
configuration. Every batch whose ``m_tlast`` beats of both kinds were
transferred before the edge that took the update uses the old one. A batch
between these bounds uses either of them, whole.

The ports stay closed while the configured bit is 0. It is cleared by a core
reset and set by the next completed update. The ring keeps its contents
through a core reset, so after one an update with no shift reopens the ports
with the same configuration, provided the ring has not been shifted since.
Reading the status shifts the lane sections as well, so a host that reads
the status shifts the configuration back in during the same pass.

7.5  Capture
------------

A capture reads the status into the ring. Seen from outside, it runs as
follows.

1. The host issues capture, and ``ring_busy`` rises at that edge.
2. The core copies the status into its snapshot register at one ``clk``
   edge. At the same edge it clears the sticky error bits that the snapshot
   holds. An error event in that same cycle keeps its bit set, and the next
   capture reports it.
3. The ring loads the snapshot into positions 0 to 9. The lane sections are
   not changed.
4. ``ring_busy`` falls. Status byte k then appears on ``ring_out`` after
   237 - k taken shifts.

The snapshot register has no reset, so a capture that a core reset cuts
still delivers a whole snapshot (section 10.2).

8  Resets
=========

8.1  Core reset
---------------

``rst_n`` must stay low for at least 8 ``clk`` cycles, with ``clk`` running.
Its assertion and its release are both synchronized to ``clk`` by two
flip-flops. The reset then acts in two steps.

1. ``s0_tready``, ``s1_tready`` and ``m_tvalid`` fall together at one ``clk``
   edge, no later than the fifth edge after ``rst_n`` falls. They are
   flip-flop outputs, so they never change between edges. Transfers that
   complete before that edge are taken as usual, and their data is lost with
   the reset.
2. One cycle later, the ingress, the egress, the configuration controller and
   the lanes are reset. No port accepts a transfer while the logic behind it
   is in reset.

A core reset alone discards every beat, run, segment and record in the
block. It clears the lane bounds and truth tables, the configured bit, the
sticky error bits and the MBIST results. It keeps the ring bytes, the
snapshot register and the state of ``ring_busy``. A ring operation in
progress waits, and a request made during the reset is answered after it.
The core answers ring requests only from 63 ``clk`` cycles after the reset
ends, more than three ``ring_clk`` periods, because the reset clears an
acknowledge that the ring may still act on for up to three ring edges.

``m_tvalid`` falls at the first step even where no transfer took place, and
the egress stream that this cuts is never closed by ``m_tlast``. The
receiver drops every stream that a core reset cut. After the reset the data
mover restarts each lane at the start of a batch, and the egress starts every
stream at the first record of a batch.

The lanes leave reset over a few cycles after the release. ``tready`` stays
low until every lane is out of reset, an update has set the configured bit,
and ``mbist_mode`` is low. A beat can be accepted in the first cycle in which
``tready`` is high.

8.2  Ring reset
---------------

``ring_rst_n`` must stay low for at least 4 ``ring_clk`` cycles, with
``ring_clk`` running. Its assertion and release are both synchronized to
``ring_clk``. The ring then acts in two steps.

1. At the first ring edge of the synchronized reset, no later than the fourth
   edge after ``ring_rst_n`` falls, the update and capture requests are
   cleared and ``ring_busy`` is set.
2. One ring edge later the ring bytes are cleared, and ``ring_out`` is 0.

The bytes are held for one ring period (10 ns, 12 ``clk`` cycles) after the
request is cleared, so the core sees the request fall before they change,
and no lane loads cleared or changing bits. After the release, ``ring_busy``
stays high until the core's update and capture acknowledges are both low.
The first operation is taken at the first edge at which ``ring_busy`` is
low.

A ring reset alone clears the ring bytes and any open request. It keeps the
lane bounds and truth tables, the configured bit, the sticky error bits, the
snapshot register and every beat and record, and the data ports keep
running.

8.3  Both resets
----------------

The two resets are independent and may be asserted and released in any order
or together. At power-up both are asserted for at least their minimum
lengths.

8.4  Outputs after reset
------------------------

Every control output is known once its reset has been applied for its
minimum length, as listed below.

=============================  ==========  =========================================
Output                         Value       Reset
=============================  ==========  =========================================
``s0_tready``, ``s1_tready``   0           core, until the ports open again
``m_tvalid``                   0           core, until a record is ready
``m_tlast``, ``m_tkeep``       known       core
``m_tdest``                    known       core
``mbist_done``                 0           core, in every mode while in reset
``mbist_fail``                 0           core, in every mode while in reset
``ring_busy``                  1           ring, until the acknowledges are low
``ring_out``                   0           ring, until the first shift
``scan_out``                   0           tied to 0 in the RTL, in the netlist each chain ends on a flip-flop with a reset
=============================  ==========  =========================================

9  Test modes
=============

9.1  Mode pins
--------------

``scan_en`` and ``mbist_mode`` are static. ``mbist_mode`` changes only while
``rst_n`` is low. The legal combinations are listed below.

==========  ============  ========  ==============================================
scan_en     mbist_mode    Mode      Behaviour
==========  ============  ========  ==============================================
0           0             func      Normal operation
0           1             mbist     BIST engines test every macro, data ports closed
1           0             shift     Scan chains shift, both clocks in phase at 10 ns
1           1             none      Illegal
==========  ============  ========  ==============================================

9.2  Memory BIST
----------------

A March C- test covers all 38 macros, lanes in parallel. It runs as follows.

1. ``rst_n`` is asserted, ``mbist_mode`` is set to 1 and ``scan_en`` is 0.
2. ``rst_n`` is released. Each BIST engine starts in the first cycle after its
   own reset ends.
3. ``mbist_done`` rises when every engine has finished and stays high until
   the next core reset. It rises within 20,000 ``clk`` cycles of the release
   of ``rst_n`` (about 2,600 are planned, ten operations for each of 256
   addresses).
4. ``mbist_fail`` is the OR of the 38 fail bits and is valid once
   ``mbist_done`` is high.
5. The fail bit of each macro is read by a capture made while ``mbist_mode``
   is still high, before the core reset that ends the test clears it.
6. ``rst_n`` is asserted, ``mbist_mode`` is set to 0, and ``rst_n`` is
   released.

While ``mbist_mode`` is high, ``s0_tready``, ``s1_tready`` and ``m_tvalid``
stay low and the ring works as usual. In functional mode ``mbist_done`` and
``mbist_fail`` are 0. A configuration loaded during MBIST is cleared by the
core reset that ends it.

The fail bits map to the macros as below, with the instance paths that the
testbench uses for fault injection.

=============  ==============================  ====================================================
Status bit     Macro                           Instance
=============  ==============================  ====================================================
6L+c, c = 0-3  column c storage, 256 x 64      ``u_lane_gen[L].u_lane.u_col_gen[c].u_column.u_sram``
6L+4           output-run FIFO, 256 x 64       ``u_lane_gen[L].u_lane.u_run_fifo.u_sram``
6L+5           selection queue, 128 x 64       ``u_lane_gen[L].u_lane.u_sel_fifo.u_sram``
6 x LANES + b  staging bank b, 64 x 256        ``u_egress.u_stage_gen[b].u_sram``
=============  ==============================  ====================================================

The selection queue follows its lane's 256-address sequence, with its chip
enable and compare masked at addresses 128 and above, so a good 128-deep
macro passes.

9.3  Scan
---------

With ``scan_en`` high, every flip-flop but the reset and level synchronizers
shifts along one of 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, and
every clock gate is open. Both clocks are driven in phase at 10 ns. The data
ports toggle during shift, and the data mover ignores them then. After shift,
both resets are applied before functional use. In the RTL, ``scan_in`` is
read by nothing and ``scan_out`` is tied to 0, and the chains exist only in
the netlist.

10  Requests that meet on one resource
======================================

10.1  Data path and ring
------------------------

The outcome for each pair of requests that can meet on one resource is given
below.

+------------------------------------+----------------------------------------------------------------+
| Requests                           | Outcome                                                        |
+====================================+================================================================+
| Both ports to one lane in one      | Both beats are accepted, and port 0's beat is queued first.    |
| cycle                              | They belong to different columns, so the order is not visible  |
|                                    | at the egress.                                                 |
+------------------------------------+----------------------------------------------------------------+
| Both ports to one column in one    | Not legal traffic under rules 2 and 3 of section 3.4. Should   |
| cycle                              | it occur, port 0's beat is taken first.                        |
+------------------------------------+----------------------------------------------------------------+
| Staging bank read and a collection | The write from the collection bus goes first, because that bus |
| bus write to the same bank         | cannot stall. The read follows in a later cycle, and no beat   |
|                                    | is lost or reordered.                                          |
+------------------------------------+----------------------------------------------------------------+
| Two lanes with a beat for the      | The order between lanes is free. Each lane's own beats keep    |
| egress in one cycle                | their order.                                                   |
+------------------------------------+----------------------------------------------------------------+
| Ring operation while ``ring_busy`` | The operation is ignored and not queued. The host issues it    |
| is high                            | again after ``ring_busy`` has fallen.                          |
+------------------------------------+----------------------------------------------------------------+
| Update while lanes have batches    | Each lane with a batch open loads at the end of that batch,    |
| open                               | and every idle lane loads at once. ``ring_busy`` stays high    |
|                                    | until the last lane has loaded.                                |
+------------------------------------+----------------------------------------------------------------+
| Update request and a lane's batch  | The ending batch is evaluated with the old configuration and   |
| end in the same cycle              | the next one with the new.                                     |
+------------------------------------+----------------------------------------------------------------+
| Capture and a sticky error event   | The event's bit stays set and is reported by the next capture. |
| in the same cycle                  | Where the bit was already set, this capture reports it too. No |
|                                    | event is lost.                                                 |
+------------------------------------+----------------------------------------------------------------+
| Egress credit request while other  | Egress credits go only to lanes that have started a beat. Idle |
| lanes are idle                     | lanes hold none, so a single producing lane gets every free    |
|                                    | credit and never waits on lanes that have nothing to send.     |
+------------------------------------+----------------------------------------------------------------+

10.2  Core reset during a ring handshake
----------------------------------------

The outcome of a core reset in each phase of an update or a capture is listed
below. The core answers a request only while it is out of reset, and only
from 63 ``clk`` cycles after the reset ends.

+------------------------------------+----------------------------------------------------------------+
| Phase at the core reset            | Outcome                                                        |
+====================================+================================================================+
| Update requested during the reset, | The core answers after the reset. Every lane loads, the        |
| or not yet seen by the core        | configured bit is set and the update completes.                |
+------------------------------------+----------------------------------------------------------------+
| Update seen, not every lane loaded | The bounds, tables and configured bit are cleared. After the   |
|                                    | reset the core answers the request, which is still pending,    |
|                                    | and the update completes as above.                             |
+------------------------------------+----------------------------------------------------------------+
| Update acknowledged                | Either the ring has seen the acknowledge, and the update       |
|                                    | completes and the reset then clears its result, or it has not, |
|                                    | and the update is answered again after the reset and           |
|                                    | completes.                                                     |
+------------------------------------+----------------------------------------------------------------+
| Update request dropped,            | The handshake completes. The reset clears the update's result. |
| acknowledge not yet low            |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Capture requested during the       | The core answers after the reset. The snapshot shows the state |
| reset, or not yet seen by the core | after the reset.                                               |
+------------------------------------+----------------------------------------------------------------+
| Capture seen, snapshot taken       | The snapshot register is not reset. The ring receives a whole  |
|                                    | snapshot, either the one taken before the reset or one taken   |
|                                    | after it.                                                      |
+------------------------------------+----------------------------------------------------------------+
| Capture request dropped,           | The handshake completes with the snapshot already read.        |
| acknowledge not yet low            |                                                                |
+------------------------------------+----------------------------------------------------------------+

An update that meets a core reset therefore either completes with the
configured bit set, or is cleared by the reset. The host reads the configured
bit with a capture once ``ring_busy`` is low, and repeats the update where it
is 0.

10.3  Ring reset during a ring handshake
----------------------------------------

The outcome of a ring reset in each phase of an update or a capture is listed
below. In every phase ``ring_busy`` stays high until the core's acknowledges
are both low.

+------------------------------------+----------------------------------------------------------------+
| Phase at the ring reset            | Outcome                                                        |
+====================================+================================================================+
| Update requested, not every lane   | The update is abandoned. A lane that has loaded keeps the new  |
| loaded                             | configuration and every other lane keeps its old one, each     |
|                                    | whole. The configured bit does not change. The host shifts the |
|                                    | configuration in again and repeats the update.                 |
+------------------------------------+----------------------------------------------------------------+
| Update acknowledged                | Every lane has loaded and the configured bit is set. The       |
|                                    | update is complete in the core.                                |
+------------------------------------+----------------------------------------------------------------+
| Update request dropped,            | The update is complete.                                        |
| acknowledge not yet low            |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Capture requested, snapshot not    | The capture is abandoned and no sticky bit is cleared.         |
| yet taken                          |                                                                |
+------------------------------------+----------------------------------------------------------------+
| Capture seen, snapshot taken or    | The status section is cleared with the ring. Sticky bits that  |
| acknowledged                       | the snapshot took are cleared in the core and are not          |
|                                    | reported.                                                      |
+------------------------------------+----------------------------------------------------------------+
| Capture request dropped,           | The capture is complete. The ring reset clears the status      |
| acknowledge not yet low            | section that it loaded.                                        |
+------------------------------------+----------------------------------------------------------------+
| Shift or hold                      | The ring bytes are cleared.                                    |
+------------------------------------+----------------------------------------------------------------+
