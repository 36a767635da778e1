==========================================================
Run 27: every lane cycle of the merge, traced and sorted
==========================================================

Run 27 repeats the merge trace of run 20 with a probe that is kept in the
project, so that the loss table is rebuilt by ``make merge-trace``. The RTL
is the frozen RTL of commit f489f1d, and the testbench is that of commit
9ae6974, which measures the segment rate between two closings of the ports
and prints the former window as ``old window``. The tables below were made
on commit b3bd3a7.

1  Segment windows
==================

The testbench counts a segment once the runs that close it are accepted,
so a window counts the segments merged plus the change in the segments that
the lanes hold unmerged (their store). The former window ran from the first
to the last cycle in which a beat waited. It started at the first closed
cycle of a closed stretch of the ports and ended six cycles into one, so
the stores fell by six segments a lane and the figure read 0.998991 while
the merge lost no lane cycle.

The window now runs between two closings of the input ports (``tready``
low after a high cycle), which happen at one room threshold (Interface
specification, sections 3.2 and 6). It ends at the last closing of the
back-pressured stretch and starts at the first closing whose 64 cycles of
``tready`` history equal those before the last one. The first closing of a
stretch was tried first and rejected, because it follows the fill from open
ports and finds the lanes holding less. Windows from the first to the last
closing gave 35,640 segments in 35,634 lane cycles (1.000168) in the merge
phase and 14,220 in 14,202 (1.001267) in the burst phase, a rate over one
that would hide about 6 and 18 lost lane cycles. A window that spans less
than 90% of the stretch falls back to the whole phase, with its fill and
drain, and so fails the workload run. The 64-cycle history and the 90%
bound were set while the windows of the clean and the faulty design were
being read (clean windows span 96.2% to 98.5% of their stretch, windows of
a skip in lanes 2 or 5 only 7.7% to 28%), not from the figure.

The workload run now fails on any lane cycle without a segment in its
merge and burst windows, in place of the 0.99 floor. The figures are listed
below, with six decimals.

=========================================  ================  ===============  ========
Figure                                     Window            Segments in      Value
                                           (log cycles)      lane cycles
=========================================  ================  ===============  ========
``segments_per_lane_cycle``                868 to 6,727      35,160 / 35,160  1.000000
The same, former window                    790 to 6,735      35,640 / 35,676  0.998991
``burst_segments_per_lane_cycle``          8,743 to 11,022   13,680 / 13,680  1.000000
The same, former window                    8,657 to 11,026   14,220 / 14,220  1.000000
``hot_column_segments_per_lane_cycle``     74 to 1,277       6,720 / 7,224    0.930233
=========================================  ================  ===============  ========

The trace below finds every lane's store equal at both ends of the new
merge window (37, 37, 21, 21, 22 and 22 segments), and its count of
segments formed equals the testbench's count in every window that both
cover (35,160 and 13,680).


2  Trace bench
==============

The probe is bound into the testbench and samples every lane at each rising
edge, before the edge acts, so that a row holds the cycle that the edge
ends. The testbench logs the same cycle at the falling edge before it, and
the row carries that log cycle. The merge's segment strobe is registered,
so each row is written one cycle later with the strobe of the next edge.
A row holds, for each lane, the segment strobe, the four column heads and
batch marks, each column's SRAM entries, read in flight, pop, dropped read
and write stage, the columns of the beats in the lane input FIFO and on
their way into it, the record FIFOs' room and ``out_ready``.

The probe also counts, per lane, the segments that the testbench counts
from the runs accepted at the ports. The store of a lane is that count less
the segments merged, and it is sampled after the cycle before a window and
after the window's last cycle. The script fails unless the lanes' counts
add up to the testbench's own count in every row, every store is at least
zero, the stores are empty at the end of each run and the trace ends with
its row count. In each window of the testbench log it also checks that the
testbench's count equals the segments merged plus the change in the stores,
and that it matches the log's ``N segments in M lane cycles`` and the
printed figure exactly.

A lane cycle without a segment gets one cause. Where every head is ready,
the cause is egress back-pressure if the record FIFOs lacked room in the
cycle before, and a held merge otherwise. A column at its batch mark makes
it a batch boundary. Otherwise each waiting column is placed by where its
next entry is, and the lane takes the cause of the column whose entry is
furthest away. A lane in reset, or a segment formed without four ready
heads and ``out_ready``, fails the script.

3  Losses by cause
==================

The four workload windows and the traffic of the random and batch runs
(from their first to their last accepted beat) gave the lane cycles below.
The last column is the testbench's count of segments closed by the runs
accepted in the window.

==========================  ==========================  ===========  ========  ======  =========
Window                      Span                        Lane cycles  Segments  Lost    Testbench
==========================  ==========================  ===========  ========  ======  =========
Workload merge              log cycles 868 to 6,727     35,160       35,160    0       35,160
Workload merge, old window  log cycles 790 to 6,735     35,676       35,676    0       35,640
Workload burst              log cycles 8,743 to 11,022  13,680       13,680    0       13,680
Workload burst, old window  log cycles 8,657 to 11,026  14,220       14,220    0       14,220
random_1                    cycles 3,072 to 4,176       6,630        1,494     5,136   1,509
random_2                    cycles 3,072 to 5,833       16,572       1,442     15,130  1,472
batches                     cycles 3,072 to 18,425      92,124       4,358     87,766  4,363
==========================  ==========================  ===========  ========  ======  =========

The merge forms a segment in every lane cycle of all four workload windows.
The lost lane cycles of the other runs are sorted below.

=============================================  ========  ========  ========
Cause                                          random_1  random_2  batches
=============================================  ========  ========  ========
Column reading its SRAM backlog                0         0         0
A write and a read on one SRAM port            20        30        18
Head refill after a pop                        0         0         0
Run for a column still in its write stage      172       227       276
Beat for a column in the ingress or lane FIFO  279       390       407
Lane without input (credit loop, source gaps)  4,522     13,320    74,913
Batch boundary                                 143       1,158     4,403
Egress back-pressure (record FIFOs full)       0         5         7,749
Merge held with a segment ready                0         0         0
Total                                          5,136     15,130    87,766
=============================================  ========  ========  ========

Most of these lane cycles are lanes with nothing to merge, from the gaps of
the random source and the held egress of the batch run. Every one of the
port conflicts shows the same pattern, a read dropped for a backlog write
two cycles before a pop that empties the head cache.

4  Comparison with run 20
=========================

The old window gives the same losses as run 20, and each store falls by
six segments as before. The stores themselves are two lower, as the table
below shows.

=====================================  ==========================  ==========================
Figure                                 Run 20                      Run 27
=====================================  ==========================  ==========================
Lost lane cycles, merge (old window)   0 of 35,676                 0 of 35,676
Lost lane cycles, burst (old window)   0 of 14,220                 0 of 14,220
Stores at the merge window's start     37, 37, 21, 21, 22, 22      35, 35, 19, 19, 20, 20
Stores at the merge window's end       31, 31, 15, 15, 16, 16      29, 29, 13, 13, 14, 14
=====================================  ==========================  ==========================

Here a segment is merged in the cycle in which the merge pops its heads. A
count that takes it as merged two cycles later gives exactly the stores of
run 20. The probe of run 20 was not kept, so its rule can't be confirmed.
Run 20 also gave 21, 33 and 18 lost lane cycles for random_1, random_2 and
batches in its attempts (The merge rate of 0.999 in the merge window,
section 3), which are near the port conflicts above but not compared,
because the rule behind them is not recorded. In the new windows the
stores are equal at both ends (37, 37, 21, 21, 22, 22 in the merge window).

5  A planted bubble
===================

The deliberate test bug of the merge rate closes lane 0's output room for
the merge in one cycle of every 1,024. It was applied to a copy of the
project. The workload run then failed as intended::

  BENCH FAIL: workload: 35160 segments in 35196 lane cycles (merge) and
  13680 in 13692 (burst), expected one per lane cycle (cycle 14201)

and ``make merge-trace`` stopped on that run. The script, run by hand on
the traces with the testbench failure allowed, put every skipped cycle
under the held merge, all in lane 0, 1,024 cycles apart.

==============  ===========  ==========  ============  ===============================
Window          Lane cycles  Lost, held  Other causes  Stores of lanes 1 to 5
==============  ===========  ==========  ============  ===============================
Workload merge  35,196       6           0             fall by 6 each
Workload burst  13,692       2           0             fall by 2 each
batches         92,124       1           87,765        as without the bug
==============  ===========  ==========  ============  ===============================

Of the 36 lane cycles that the testbench misses in the merge window, 6 are
lost by lane 0's merge and 30 are the other lanes' stores running down
while lane 0 holds the ports closed.

6  Failing inputs
=================

The script was run on four damaged inputs, and it failed on each without
writing a table::

  merge_trace: FAIL: .../cut/workload_1.trace: no trailer, the trace is cut off
  merge_trace: FAIL: workload_1, merge: the log gives 35161 segments in 35160
    lane cycles, the trace 35160 segments in 35160 lane cycles
  merge_trace: FAIL: cycle 5000: lane 3 formed a segment without four heads
    and out_ready
  merge_trace: FAIL: cycle 3500: lane 2 is in reset, no cause fits

``make merge-trace`` also failed when a run without segment windows was
given as a window run.

7  Run time
===========

``make merge-trace`` took 13 s, of which the four runs took 6 s and the
script the rest.

8  Not checked
==============

The ingress, egress, hot-column and credit runs were not traced. The order
of causes between waiting columns is a rule of the script and was not
checked against a second probe. The printed figure is the only check of a
window in a log that gives no segment count, and it holds only three
decimals in the former format. A window taken over a whole phase, where the
testbench counts segments to the end of the phase, fails the figure check,
and none of the traced runs has one.

The same skip planted in lane 2 or lane 5, which do not set the ports'
threshold, was also tried. It makes the ports' pattern unsteady, so the
window falls back to the whole phase and the workload run fails, but only
through that fallback. For lane 5 the whole-phase figure (0.993049) equals
the clean design's, so the count itself does not see the loss, because
the ports never show the store of a lane that does not set the threshold.
That two closings with equal histories find equal stores is shown by the
trace for the workload only. The three surviving mutants of the testbench
(28 of 30 and 19 of 20 killed) are the same as before the change.
