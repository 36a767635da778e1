==================================================================
Runs 51 to 53: record FIFO and slot reuse, layout and sign-off
==================================================================

Run 51 is ``make rate-check`` with seven new runs (commit 26014a4) on the
RTL of commit 99242e0 and on each mend, together with trial changes on
copies of the RTL that were not kept. Run 52 is the whole layout of commit
abc5668, and run 53 the sign-off of that layout.

1  Rate runs
============

The new runs carry the traffic of the Interface specification, section 6,
with the lanes taken in turn: four full lanes beside two or three quiet
ones (egress_unequal), two lanes with both kinds beside one lane with
mostly output runs (egress_mixed), four lanes with both kinds at seven
lanes (egress_4of7) and the random-order segment run at seven lanes. Every
figure below is beats per cycle, or the lowest lane's segments per lane
cycle, with seed 1.

================  =====  =======  =======  =======
Run               Lanes  99242e0  b88d278  abc5668
================  =====  =======  =======  =======
egress_3of6       6      1.0000   1.0000   1.0000
egress_4of6       6      1.0000   1.0000   1.0000
egress_3of3       3      1.0000   1.0000   1.0000
egress_4of7       7      0.7500   1.0000   1.0000
egress_hold_high  6      1.0000   1.0000   1.0000
egress_hold_low   6      1.0000   1.0000   1.0000
egress_trickle    6      0.8741   0.8741   0.9766
egress_unequal_6  6      0.8727   0.8668   0.9079
egress_unequal_7  7      0.8725   0.8725   0.9283
egress_mixed_6    6      0.8459   0.9017   0.9697
egress_mixed_3    3      0.8339   0.8892   0.9567
egress_mixed_7    7      0.8499   0.9001   0.9669
segments_6        6      0.7013   0.6987   0.6803
segments_3        3      0.8883   0.8883   0.8883
segments_7        7      0.6705   0.6621   0.6568
================  =====  =======  =======  =======

The status runs pass on all three. Commit 5202140 gives the figures of
abc5668. The record FIFO commit (b88d278) says that every other rate run
keeps its figure, which holds for the runs that passed before but not for
the segment runs, whose lowest lane moved as the table shows.

2  Record FIFO
==============

In egress_4of7 lanes 0 and 1 of seven wrote each output run into the SRAM
and read it back in the next cycle, with never more than one record in
the SRAM, and their merges ran in every second cycle. The bypass of
``rpe_record_fifo`` waited for a read in flight, so a push that met the read
of the last SRAM record went into the SRAM, the room closed for a cycle,
and the merge's later pushes fell into step with the reads. The push now
lands in the head beside the read data where the head is empty after the
cycle's pop (commit b88d278). The lane then gives one record per cycle and
egress_4of7 passes at 1.0000.

3  Slot reuse
=============

A probe of egress_mixed_6 on commit b88d278 counted the slots that each lane
owned and left empty: 1,524 of lane 0's 6,222, 1,468 of lane 3's 6,142 and
2,293 of lane 5's 6,357. At an empty slot lane 0 mostly held a run bank of
four records waiting for the next item and a range bank of three, so its
beat closed a cycle or two after the slot passed. Lane 5, with about one
record per segment against 1.5 in lanes 0 and 3, had no beat in a third of
its slots, while the equal shares held lanes 0 and 3 below their rate.

Commit 5202140 lets the first lane below a slot's owner fill a slot that
the owner left empty, and lets a slot with no closed beat take a beat that
closes in its cycle. The lane judges the slot from its own copy of the
valid flip-flop of the hop above, so the 256-bit select starts at its own
flops. Other trials on copies of the RTL were not kept: the closing beat
offered even where a closed beat waits (egress_4of6 fell to 0.982), slots
given first to lanes with a closed beat (0.88 to 0.94 in the unequal and
mixed runs), every empty slot taken by the first lane with a beat, with a
hold from the packer in place of credits (0.72 to 0.98, egress_4of6 0.81),
a distributed queue of requests up the lanes (0.79 to 0.95), and slots
booked once per beat when its items had entered the queues (0.55 to 0.82,
because a booking at the close is too late for a lane far from the packer).

The first layout try of run 52 showed -251.8 ps of placed setup at SS
(run 47: -26.8 ps) on the address pins of lane 4's output-run SRAM. The
closes entered the offer, so free, the sends, the insert, the offer and the
closes formed a combinational loop in every lane egress, which lint reports
as 114 loop problems and the timer cut where it could. Commit abc5668 takes
free from the sends of closed banks alone and forms the offer's closes from
flops, exact where no bank is closed. The rate and bench figures stay those
of 5202140, lint is clean, and the placed setup is -38.1 ps.

4  What limits the remaining rates
==================================

The remaining misses were traced by trial changes on copies of the RTL of
abc5668 that a real macro cannot carry: column storage with a second port
(a read and a write in one cycle), record FIFOs with a second port and a
merge held only when 240 records wait, and both. They were not kept, since
the kit has no two-port macro and the 38 macros are fixed.

================  ========  ===================  ===================  ========
Run               abc5668   Two-port columns     Two-port record      Both
                                                 FIFOs
================  ========  ===================  ===================  ========
egress_trickle    0.9766    0.9764               0.9984               1.0000
egress_unequal_6  0.9079    0.9331               0.9612               0.9683
egress_unequal_7  0.9283    0.9387               0.9614               0.9687
egress_mixed_6    0.9697    0.9827               0.9863               0.9932
egress_mixed_3    0.9567    0.9833               0.9870               0.9936
egress_mixed_7    0.9669    0.9819               0.9862               0.9931
segments_6        0.6803    0.9681               0.6803               0.9681
segments_3        0.8883    1.0000               0.8883               1.0000
segments_7        0.6568    0.9519               0.6568               0.9519
================  ========  ===================  ===================  ========

A column in half of the segments and an output-run FIFO with a push in every
cycle each use their single SRAM port in every cycle once they hold a
backlog, so a lane has no cycle to spare to absorb a late bus slot or a
burst of beats. Its merge stops, its input FIFO fills, and the common
``tready`` starves the other lanes. Even with both stores doubled the
unequal runs stay at 0.968, where lane 0, the last on the bus and one of the
quiet lanes, lets about two thirds of its slots pass empty and no lane below
it can fill them. The segment runs stay at 0.95 to 0.97 at six and seven
lanes. Every remaining miss is listed in signoff/pending and stated in the
Interface specification, section 6.

5  Layout
=========

Run 52 is ``make flow`` on commit abc5668, with the floorplan, grid, clock
and hold scripts of run 47 unchanged. Its figures are compared below with
run 47 by the flow's own extraction and the project's checks.

=============================================  ===============  ===============
Figure                                         Run 47           Run 52
=============================================  ===============  ===============
Synthesized cells                              108,420          108,792
Placed setup WNS at SS, ideal clocks           -26.8 ps         -38.1 ps
Global-route edges over capacity               23               83
Setup WNS at SS, func                          +14.4 ps         +9.6 ps
Setup WNS at SS, mbist                         +21.5 ps         +9.6 ps
Hold WNS at FF, every mode                     +9.2 ps          +9.5 ps
Router violations                              0                0
Routed cells                                   129,895          131,955
Hold delay cells                               6,236            6,714
Mean ``clk`` insertion at SS, FF               486.1, 300.4 ps  521.3, 318.3 ps
``clk`` skew at SS                             29.8 ps          27.9 ps
Port registers from the mean, SS and FF        -11.1, -7.7 ps   +9.4, +7.2 ps
Clock slew after the tree, TT                  35.2, 43.2 ps    42.6, 43.6 ps
SLVT share                                     4.7%             4.8%
Liberty against flat timing, SS, TT, FF        -1.5, -1.3,      -1.7, -1.5,
                                               +1.9 ps          -1.0 ps
=============================================  ===============  ===============

The mean insertion rose by 35 ps with no change of the clock scripts, as it
did by 31 ps between runs 41 and 45, because the tree builder clusters the
registers of each placement afresh. The insertion and routed-cell targets
stay missed and listed. The make views step first stopped at the netlist's
equivalence check, because the repair had driven the enable of one gate copy
through a clock inverter (CKINVDCx16), which the gate-copy fold did not
trace. The fold now traces hold buffers and clock inverters (commit c1c6115),
and the routed netlist was proved equivalent to the RTL. The views are
committed (c00f407) and name layout commit 02538df, whose only change on
abc5668 is a comment, with a byte-for-byte equal netlist. The scan check
passed on every one of the 16 chains (2,288 or 2,289 flip-flops), the cut
chain check named chain 7, and the reset check, floorplan, routed timing,
SRAM stripe, clock and clock slew checks passed.

6  Sign-off
===========

Run 53 is ``signoff run signoff/rpe.toml --record -j 4`` on run 52's build
in the working folder, which sits beside the locked limits. It is not a
``make signoff`` from a clean checkout. It took about 2 hours 15 minutes and ended
``SIGNOFF OPEN``: 28 checks passed, goals and faults stayed open on items
that signoff/pending lists, and frozen, antenna, levels and record (written,
not compared) did not apply. Its main figures are listed below.

==========================================  ===========================================
Check                                       Run 53
==========================================  ===========================================
slack                                       54 of 54, setup +9.7 ps at SS, hold +9.0 ps
                                            (9.005) at FF
electrical, clocks, sdc, constrained,       pass
exceptions
drc, lvs, routing, ir                       pass; DRC on 159 of 792 windows, 86,795
                                            stock markers not judged
bench, coverage, gatesim                    16 of 16, 3 of 3, 24 of 24
mutants                                     26 of 30 and 19 of 20 caught
rebuilt, lock, equiv, rtl, crossings        pass
goals                                       ``logic_and_clock_power_mw`` 43.442 against
                                            42.23 (listed)
faults                                      7 of 8; ``clock_tree_upsized`` cannot be
                                            judged while the goal is missed (listed)
``power_mw``                                244.13 mW
==========================================  ===========================================

The power census of the run gives 16.05 mW of clock, 15.70 mW of sequential
and 11.69 mW of combinational power, against 15.78, 15.71 and 11.18 mW in
run 48, and the project's own estimate of the goal gives 43.83 mW. The hold
at FF, +9.005 ps, meets release 1.2's target of +9.0 ps again, and the row
for it is taken out of signoff/pending. ``--record`` wrote run 53's figures
to runs/signoff.csv.

Of the mutants that survived, three sit in the slot-request logic of the
lane egress, whose effect is on rates alone (runs/r24_rates_and_status.rst,
section 9). The other two invert the reset values of the lane's
``out_ready`` and of a column's ``hot`` flag. Planted by hand into copies
of the RTL, neither changed any figure of ``make rate-check``, because both
flags are written again in the first cycle after reset, before any record
or pop, so they are taken as equivalent.

7  Not run
==========

No ``make signoff`` from a clean checkout was run on this layout, and the
release run was not made, since signoff/pending is not empty. The MBIST
sweep was not run again, because no change touched the BIST paths. Random
bench traffic at three lanes was not run, because the random cases are
built for six lanes.
