=================================================================
Runs 38 to 41: egress and segment rates, status at 3 to 7 lanes
=================================================================

Run 38 is the rate and status testbench (``tb/rpe_rate_tb.sv``, ``make
rate-check``) on the RTL of commit 5d84dec and on each mend. Its traffic is
that of the Interface specification, section 6, rows 2 and 3, driven and
watched at the ports: full beats, each port presenting a beat whenever a
legal one exists, ``m_tready`` high. Its status runs build the block at seven
and three lanes from a copy of the package and read a staging bank fault,
the error bits and an order error on the top lane through ring captures.
Runs 39, 40 and 41 are whole layouts, from synthesis to GDS, of the RTL at
commits 06eda86, 84b77ec and debf381.

1  Rate and status runs
=======================

The runs and their figures are listed below, all with seed 1. Egress figures
are beats per cycle over the middle of the output, from the 1,000th beat to
the 1,000th before the last. Segment figures are the lowest lane's segments
per lane cycle between its records nearest to 25% and 75% of its rows.

================  =====  ============================================  =======  =======  =======  =======
Run               Lanes  Traffic                                       5d84dec  06eda86  84b77ec  debf381
================  =====  ============================================  =======  =======  =======  =======
egress_3of6       6      lanes 0, 3, 5, 1.5 records a segment          0.8107   1.0000   1.0000   1.0000
egress_4of6       6      lanes 0, 1, 4, 5                              0.8178   1.0000   1.0000   1.0000
egress_3of3       3      lanes 0, 1, 2                                 0.7848   1.0000   1.0000   1.0000
egress_hold_high  6      lanes 0 to 3 full, 4 and 5 hold a beat        1.0000   0.6667   1.0000   1.0000
egress_hold_low   6      lanes 2 to 5 full, 0 and 1 hold a beat        1.0000   0.6667   1.0000   1.0000
egress_trickle    6      lanes 0 to 3 full, 4 and 5 a range in 40      0.8866   0.6894   0.9289   0.8741
segments_6        6      every lane, random choice of lane             0.6800   0.6800   0.6800   0.7013
segments_3        3      every lane, random choice of lane             0.8883   0.8883   0.8882   0.8883
status_7          7      bank 0 fault, errors, order error on lane 6   fail     pass     pass     pass
status_3          3      bank 1 fault, errors, order error on lane 2   fail     pass     pass     pass
status_6          6      the same at six lanes                         pass     pass     pass     pass
================  =====  ============================================  =======  =======  =======  =======

The status columns from 06eda86 on include commit 3eb480e. The RTL of
release 1.1 (commit cb5b1de) gives the figures of the 5d84dec column in
every run. The whole target takes about 12 s.

2  Egress
=========

The collection bus took a closed beat only into an empty slot, so lanes
farther up the bus won every race. In egress_3of6 lane 0 held a closed beat
and a credit but found the slot taken, its record FIFOs filled and its merge
stopped. ``tready`` needs room in every lane, so lanes 3 and 5 then lost
their column heads and fell to lane 0's rate, and the bus was empty in 19%
of cycles.

Commit 06eda86 gives one future bus slot per cycle, round robin over the
lanes that ask, 3 + ``LANES`` cycles before it arrives, and sends the grant
when the slot is due at its owner's hop (Specification, section 3.3).
Shares are equal whatever a lane's place on the bus. Two earlier forms were
dropped: booking each lane's own arrival cycle when a beat starts (2.78
records per cycle) and asking only when a bank is nearly full (3.05). A bank
that leaves in a slot takes its next record in the same cycle, and where a
lane's slots come four or more cycles apart a closed range beat goes first.
Synthesis gave 107,881 cells and 36,600 flip-flops, 110 and 33 more than
5d84dec.

The review of that change (Design review, section 3) found that a lane
asked while any beat was started, so two lanes holding part-filled beats
took a third of the slots and let them pass empty (egress_hold_high and
egress_hold_low, 0.6667). Commit 84b77ec asks only while a beat is closed,
closing, starting or filling from a queue that delivered in this cycle or
the last, and let a lane below a slot's owner fill a slot that the owner
left empty. Run 40 routed that RTL with clean setup and routing, but the
free mark came from the hop register of the lane above and selected the
256-bit hop input of the lane below across the two lanes' clock taps. Hold
repair padded those paths, as the delay cells by the unit that they feed
show.

===========================  ======  ======  ======
Delay cells feeding          Run 39  Run 40  Run 41
===========================  ======  ======  ======
Lane egress units            885     1,976   1,251
Ingress                      929     1,287   2,042
Whole block                  7,246   9,068   8,126
===========================  ======  ======  ======

The block went over the release target of 8,000 delay cells, and
``make check-targets`` failed on it. Commit debf381 takes the reuse out and
keeps the request rule, so the insert again selects the hop input from the
lane's own registers. egress_trickle, four full lanes beside two that give
a range and two output runs every 40 rows, falls from 0.9289 to 0.8741 and
stays missed: the four lanes are held to their share, their merges stop,
their input FIFOs fill and ``tready`` closes for every lane, so at their own
slots they often lack a closed beat. In run 40's build 1,715 slots of 24,607
cycles reached the packer empty. A lane that asks only while its queue
delivers in two cycles running gave 0.9211.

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

The attempts below were behavioural changes on a copy of the RTL of
5d84dec, measured with a driver of the same traffic (lowest and mean lane,
six lanes, seed 1). None was kept.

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

5  Layouts
==========

The layouts are compared below with run 37, the release 1.2 layout before
these mends, by the flow's own extraction. The clock check was not run on
runs 39 and 40, whose databases are gone, so their clock figures are not
known. Run 41's tree has 34,698 sinks against run 37's 34,653.

=============================  =========  =========  =========  =========
Figure                         Run 37     Run 39     Run 40     Run 41
=============================  =========  =========  =========  =========
Synthesized cells              107,771    107,881    \-         108,420
Routed cells                   129,610    130,819    133,797    132,454
Hold delay cells               6,901      7,246      9,068      8,126
Setup WNS, SS, func            +12.3 ps   +6.7 ps    +5.5 ps    +7.2 ps
Setup WNS, SS, mbist           +12.3 ps   +10.1 ps   +5.5 ps    +7.2 ps
Hold WNS, FF, every mode       +9.2 ps    +9.1 ps    +8.3 ps    +9.7 ps
Router violations              0          0          0          0
Mean clk insertion, SS         443.4 ps   \-         \-         432.8 ps
Port registers from the mean   +18.8 ps   \-         \-         +23.9 ps
=============================  =========  =========  =========  =========

Run 41 misses the delay-cell target by 126 cells. Most of the rise is at
the ingress: hold cells on the D pins of the ingress pin registers
(``data_q``) went from 882 in run 39 to 1,971 in run 41. Those paths run from the ports,
whose minimum input delay is 0 from the mean clock arrival, into registers
under the pins, and the repair after global routing pads every path below
its hold margin. That stage found one violating endpoint in run 41 and
inserted 4,004 hold buffers to bring all paths to the margin. Run 45,
with the frozen outline, meets the target again (section 7).

Two trials on run 41's placement moved the ingress pin registers onto a copy
of their leaf buffer fed one or two levels higher (``set port_clock_lead 1``
or ``2`` in a ``LAYOUT_SETTINGS`` file; the setting is 0 in the flow). With
one level, the routed layout (run 43) had 7,644 delay cells, 131,809 cells
and a mean insertion of 437.0 ps, with setup +5.7 ps and hold +9.2 ps by
the flow's extraction, but the port registers spread to +27.7 ps from the
mean at SS (limit 30 ps) and the skew to 56.5 ps. With two levels, global
routing gave 7,095 delay cells, but the pin registers sat 53.2 ps before
the mean at SS, over the limit. Neither was taken into the flow.

6  Sign-off of run 41
=====================

Run 42 is the whole ``signoff`` run, with ``--record`` and ``-j 4``, on
run 41's build in the working folder, after ``make views`` had built the
LEF, Liberty and SPEF views and stopped at its Liberty port check. It is not
a ``make signoff`` from a clean checkout.

It took about 122 minutes and ended ``SIGNOFF FAIL``: 26 checks passed, and
frozen, antenna, levels and record (written, not compared) were not
applicable. The checks that did not pass are listed below.

===========  ===========================================================================
Check        Finding
===========  ===========================================================================
slack        setup -7.1 ps at SS in ``func`` and ``mbist`` on one endpoint; hold +9.5 ps
goals        ``die_area_um2`` 78,998 against 78,611; ``logic_and_clock_power_mw`` 43.434
             against 42.23
faults       ``clock_tree_upsized``: the power check fails without the fault, since the
             goal itself is missed
rebuilt      open: the committed views are release 1.1's (listed)
===========  ===========================================================================

Among the passing checks, ``power_mw`` was 244.1 mW, clock, sequential and
combinational power 16.03, 15.69 and 11.71 mW (run 37: 14.13, 15.64 and
11.15 mW), gate-level simulation 24 of 24, mutants 26 of 30 and 17 of 20,
and ``drc``, ``lvs``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``
and ``electrical`` passed. The figures that ``--record`` wrote are kept with
the run's logs and not committed, because the run failed; runs/signoff.csv
still holds run 26's.

Setup at SS failed by 7.1 ps on one endpoint in ``func`` and ``mbist``,
the path from ``s1_tdest[3]`` to ``u_ingress.credits[3]``. Its capture
register is clocked about 70 ps before the mean arrival that the port's
input delay counts from, and the path carries three hold cells (96 ps)
that hold repair put on it for the port's minimum input delay of 0. The
flow's own timing gave that path more than +7 ps. Raising the ECO stage's
setup margin from 5 to 15 ps (run 44, ``set eco_setup_margin 15`` on run
41's routed database) resized 21 cells and gave +16.0 ps by the flow's
extraction, but sign-off's ``slack`` check on it gave the same -7.1 ps on
the same path, so the change was not kept. The miss stands in
signoff/pending.

The Liberty models that ``make views`` built from run 41 miss flat timing
at three ``s0_tdest`` inputs by 4.9 to 12.1 ps, and the worst of them,
``s0_tdest[4]``, also ends at a credit counter clocked about 66 ps before
the mean. The committed views are still those of release 1.1, so
``rebuilt`` is open.

7  Frozen outline
=================

The floorplan had sized the core from 62% utilization at every run, so the
539 more synthesized cells of commit debf381 widened the die of run 41 by
one placement step, to 440.64 um. The floorplan now takes the outline
frozen with the RTL (commit 69b8bd6). Run 45 is the layout of commit
39e6706 with it, and is the layout of the main branch.

=============================  =========  =========
Figure                         Run 41     Run 45
=============================  =========  =========
Die                            440.64 um  438.48 um
Utilization at placement       61.8%      61.9%
Routed cells                   132,454    130,183
Hold delay cells               8,126      6,757
Setup WNS, SS, func and mbist  +7.2 ps    +7.7 ps
Hold WNS, FF, every mode       +9.7 ps    +9.3 ps
Mean clk insertion, SS         432.8 ps   463.8 ps
Port registers from the mean   +23.9 ps   -21.1 ps
SLVT share                     3.9%       4.5%
=============================  =========  =========

The figures are the flow's own. The mean insertion moved by 31 ps with no
change of the clock scripts, because the tree builder clusters the
registers of a new placement afresh; the delay-cell target is met again.

Run 46 started sign-off's bench, size, placement, power, slack, electrical,
clocks and goals checks on run 45, with ``--only`` and ``-j 4``. Bench,
size, placement, power, slack (54 of 54) and electrical (19 of 19) passed.
Setup was +13.7 ps at SS in ``func`` and ``mbist``, and hold +8.9 ps at FF
in every mode, 0.1 ps below release 1.2's target. Summed from the power
check's instance table as the goal sums them, the clock, sequential and
combinational power was 14.61, 15.72 and 11.12 mW, 41.44 mW against the
goal of 42.23 mW, and ``power_mw`` 242.4 mW. The clocks check had run 56 minutes without a verdict when the run
was stopped, so clocks and goals were not judged on run 45.

The project's clock slew check on run 45 failed: 72.6 ps at TT at the clock
pin of a gate copy in lane 2's input FIFO after the tree stage, against 60
ps. The shift check through the scan chains of run 45 was stopped by the
session's own time limit of 20 minutes on a loaded machine, so it was not
judged. The equivalence check of run 45's routed netlist passed, and so did
the floorplan, routed timing and SRAM stripe checks.

8  Release target check
=======================

scripts/check_targets.py now gives each release target its own key and
verdict. On the rebuilt layout of run 37 it printed the routed cells
(129,610) and insertion (443.4 ps) as open and the delay cells (6,901) as
met, exit 0. On a copy of that DEF with 2,099 more delay cells it printed
``FAIL target_delay_cells: hold delay cells 9000 against 8000, not in
signoff/pending``, exit 1, with the other two still open. On run 40 it
failed the same way on a real regression (9,068).

9  Mutants
==========

Sign-off's mutants check on commit 84b77ec passed with 26 of 30 and 17 of
20 caught (27 and 19 on 5d84dec). Three survivors are in the new request
and slot-spacing logic of the lane egress, which changes only rates, not
records, so the sign-off testbench cannot see them. Planted by hand into a
copy of the RTL, the inverted ``run_coming`` term and a stuck slot-spacing
bit fail ``make rate-check`` (egress_3of6 at 0.5152 and 0.8118). The
inverted reset value of ``sparse`` is seen by no run, since the flag is
rewritten at the lane's first slot.
