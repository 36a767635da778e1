================================================================
Runs 38 and 39: egress and segment rates, status at 3 to 7 lanes
================================================================

Run 38 is the rate and status testbench (``tb/rpe_rate_tb.sv``, ``make
rate-check``) on the RTL of commit 5d84dec and on the mended RTL. Its
traffic is that of the Interface specification, section 6, rows 2 and 3, at
the ports only: full beats, each port presenting a beat whenever a legal one
exists, ``m_tready`` high. Its status runs build the block at seven and three
lanes from a copy of the package and read a staging bank fault, the error
bits and an order error on the top lane through ring captures. Run 39 is the
layout of the mended RTL from synthesis to GDS.

1  Rate and status runs
=======================

The runs and their figures before and after the mends are listed below, all
with seed 1. Egress figures are beats per cycle over the middle of the output,
from the 1,000th beat to the 1,000th before the last. Segment figures are the
lowest lane's segments per lane cycle between its records nearest to 25% and
75% of its rows.

=============  =====  ==============================================  ==========  ==========
Run            Lanes  Traffic                                         5d84dec     3eb480e+
=============  =====  ==============================================  ==========  ==========
egress_3of6    6      lanes 0, 3, 5, 1.5 records a segment, in turn   0.8107      1.0000
egress_4of6    6      lanes 0, 1, 4, 5                                0.8178      1.0000
egress_3of3    3      lanes 0, 1, 2                                   0.7848      1.0000
segments_6     6      every lane, random choice of lane               0.6800      0.6800
segments_3     3      every lane, random choice of lane               0.8883      0.8883
status_7       7      bank 0 fault, errors, order error on lane 6     fail        pass
status_3       3      bank 1 fault, errors, order error on lane 2     fail        pass
status_6       6      the same at six lanes                           pass        pass
=============  =====  ==============================================  ==========  ==========

The last column is the RTL after commits 3eb480e (status) and 06eda86
(egress). The whole target takes about 10 s.

2  Egress
=========

The collection bus took a closed beat only into an empty slot, so lanes
farther up the bus won every race. In egress_3of6 lane 0 held a closed beat
and a credit but found the slot taken, its record FIFOs filled and its merge
stopped. ``tready`` needs room in every lane, so lanes 3 and 5 then lost
their column heads and fell to lane 0's rate, and the bus was empty in 19%
of cycles.

The packer now gives one future bus slot per cycle, round robin over the
lanes with a started beat, 3 + ``LANES`` cycles before it arrives, and sends
the grant when the slot is due at its owner's hop (Specification, section
3.3). Shares are equal whatever a lane's place on the bus. Two earlier forms
were dropped: booking each lane's own arrival cycle when a beat starts
(2.78 records per cycle, too many slots lost) and asking only when a bank is
nearly full (3.05). Two further changes were needed: a bank that leaves in a
slot takes its next record in the same cycle, and the older of a closed run
beat and range beat goes first, except that the range beat goes first where
the lane's slots come four or more cycles apart. That last rule was set on
the section 6 traffic and five variants.

A lane alone still takes 1.5 records per cycle, LANES = 4, 5 and 7 give 4.000
records per cycle, and a 700-cycle ``m_tready`` stall loses no record. The
testbench's twelve runs give unchanged rate figures. Synthesis gives 107,881
cells and 36,600 flip-flops, 110 and 33 more than 5d84dec. Open: a slot whose
owner's beat is still filling passes empty even where another lane has a
closed beat, so at light load a beat can wait up to n - 1 cycles for its own
slot.

3  Segment rate
===============

segments_6 and segments_3 are missed and listed in signoff/pending. With
the lanes taken in turn the same batches give 1.0000, and feeding two, three,
four or five of six lanes at random gives 1.00, 0.90, 0.82 and 0.76, so the
loss grows with the lanes that share ``tready`` under a random order.

A probe of the lane FIFO found no head-of-line blocking: in 0.0% of cycles did
the head wait while another busy column's write stage was free. The lanes are
starved, not backed up. Lane 0's FIFO was empty in 58% of cycles, and
``tready`` was low in 47% because some other lane held three or more beats
waiting on its write stages. A column in half of the segments that holds a
backlog in its single-port SRAM pays a write and a read for every run, so its
port is busy in every cycle and its write stage drains a beat in about ten
cycles. Under the random order the lanes drift apart, and the lane that is
ahead closes the ports at its own pace.

The attempts below were behavioural changes on a copy of the RTL, measured
with a driver of the same traffic (lowest and mean lane, six lanes, seed 1).
None was kept.

================================================  ===============  ======================================
Attempt                                           Six lanes        Other effects
================================================  ===============  ======================================
None (5d84dec)                                    0.704 / 0.722    three lanes 0.904
FIFO passes the oldest beat its column can take   0.704 / 0.722    identical in every cycle
Write stage given the SRAM port first             0.711 / 0.729    workload burst 0.782, fails
Runs held out of the SRAM while a column is busy  0.688 / 0.706    workload burst 0.938, fails
FIFO of eight beats                               0.816 / 0.837    about 7,200 cells, over the cell fit
Merge paused while its FIFO holds three beats     0.823 / 0.834    three lanes 0.707
Ideal dual-port column store (model only)         0.989 / 0.996    no macro with two ports in the kit
================================================  ===============  ======================================

4  Status snapshot
==================

rpe_config_ctrl placed the lane fail bits and the staging bank bits by
``LANES`` and every later field at its six-lane position. At seven lanes
done and configured overwrote lane 6's fail bits 2 and 3, and the idle,
bad-lane, order and mismatch fields overwrote the fields below them; at three
lanes done read at bit 38 instead of 20. status_7 differed in 12, 17 and 13
bits in its three captures and status_3 in 8, 14 and 8. rpe_pkg now derives
every position from ``LANES`` (Interface specification, section 7.3). At six
lanes the synthesized netlist is byte for byte that of 5d84dec.

5  Release target check
=======================

scripts/check_targets.py now gives each release target its own key and
verdict. On the rebuilt layout of run 37 it printed the routed cells
(129,610) and insertion (443.4 ps) as open and the delay cells (6,901) as
met, exit 0. On a copy of that DEF with 2,099 more delay cells it printed
``FAIL target_delay_cells: hold delay cells 9000 against 8000, not in
signoff/pending``, exit 1, with the other two still open.
