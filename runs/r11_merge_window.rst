=====================================================
Run 20: the merge rate of 0.999 in the merge window
=====================================================

The workload's merge figure is 0.999 segments per lane cycle against the
goal of 1.0 (runs 8 and 19). Run 20 traced every lane cycle of the bench's
merge window on the RTL of commit f489f1d, in the simulator, with a
simulation-only probe bound beside the testbench (not part of the project).
In each cycle it sampled the merge's segment strobe, every column's head
cache, SRAM read in flight, backlog and write stage, the lane input FIFO
and the record FIFOs' room, and it sorted every cycle without a segment by
its cause. The testbench's own counts were matched exactly.

1  Losses by cause
==================

The window of ``segments_per_lane_cycle`` runs from the first to the last
cycle in which a beat waited at the ports, log cycles 790 to 6,735, which is
5,946 cycles or 35,676 lane cycles. The lane cycles without a segment are
counted by cause below.

==============================================  ====================
Cause                                           Lane cycles lost
==============================================  ====================
Column reading its SRAM backlog                 0
A write and a read on one SRAM port             0
Head refill after a pop                         0
Batch boundary                                  0
Lane without input (credit loop, FIFO empty)    0
Egress back-pressure (record FIFOs full)        0
Total                                           0 of 35,676
==============================================  ====================

The merge forms a segment in every lane cycle of the window, and in every
lane cycle of the burst window (8,657 to 11,026, 14,220 lane cycles). No
column of the merge phase holds more than one SRAM entry. The cause given
in signoff/pending until now, a column draining an SRAM backlog, does not
occur in this window.

2  Where the 36 segments go
===========================

The testbench counts a segment when the runs that close it have been
accepted at the ports, so its count over a window is the number of segments
merged plus the change in the segments that the lanes hold but have not yet
merged. In the merge phase the four columns of a lane cover the same 20 rows
per round, so each lane takes its four beats in one lump every 20 cycles.
``s0_tready`` and ``s1_tready`` close for every lane when any lane has room
for fewer than two more beats (Interface specification, section 3.2), so
24 beats enter in 12 cycles and the ports then stay closed for 8. While they are closed every
lane keeps merging from what it holds.

The window starts at the first closed cycle of the first closed stretch and
ends at the sixth closed cycle of the last one. Between its ends each lane's
store falls by six segments (from 37, 37, 21, 21, 22 and 22 to 31, 31, 15,
15, 16 and 16), so the count is 35,676 - 36 = 35,640 segments, which is
0.99899. Over log cycles 790 to 6,729, exactly 297 periods of 20 cycles,
it is 35,640 of 35,640. The same 5,946-cycle window one cycle later gives
0.99994.

3  Attempts
===========

The attempts below were made on the RTL in a scratch copy. None was
committed.

==================================  =============================  ============================================
Change                              Figure (merge, burst)          Result
==================================  =============================  ============================================
Hold-off after a pop (``HOT_SPAN``  0.999 or 1.000, 0.750 to        1 to 3 fail the burst phase (floor 0.99),
of 1 to 12, 8 as built)             1.000                           4 to 12 change nothing
Column marked hot only after two    1.000, 1.000                   Passes all twelve runs, but only because the
pops in consecutive cycles                                          window then starts on a 2-cycle closed
                                                                    stretch. Merge losses rise in random_1
                                                                    (21 to 76 lane cycles), random_2 (33 to 81)
                                                                    and batches (18 to 83), for 24 flip-flops
                                                                    and 337 cells
Third head-cache entry per column   not built                      About 1,560 flip-flops, over the size that
                                                                    sign-off fits on this machine
==================================  =============================  ============================================

The second change reaches the figure through the window's phase, not
through the merge, and makes the merge lose cycles elsewhere, so it is not
taken. No change of the RTL can remove a loss that the merge does not
make. The window and the figure stay as the testbench defines them, and the
item stays open in signoff/pending with 0.999 and this cause.

4  Not checked
==============

The probe and its traces were not kept in the project, so the table of
section 1 is not rebuilt by any make target. The random, batches and
egress runs were traced too but are not judged here.
