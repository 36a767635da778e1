==================================================================
Runs 54 to 57: ingress ready rule, limits of the rates, layout
==================================================================

Run 54 is ``make rate-check`` on commit 043e6b9, which opens the input
ports for the beats that wait on them, together with trials on copies of the
RTL that were not kept. Runs 55 and 56 are whole layouts of that commit, and
run 57 its sign-off.

1  Ingress ready rule
=====================

Both input ports closed whenever any lane had room for fewer than two beats,
so a lane whose input FIFO was full held back every other lane. While the
ports are closed a beat stays on its port, so commit 043e6b9 loads
``tready`` high again where every lane has room for the beats that wait for
it, and for one more beat on each port that presents none (Interface
specification, section 3.2). The ports still close by the old rule alone,
and stay equal. The figures below are beats per cycle, or the lowest lane's
segments per lane cycle, with seed 1.

================  =====  =======  =======
Run               Lanes  fe4238d  043e6b9
================  =====  =======  =======
egress_trickle    6      0.9766   0.9690
egress_unequal_6  6      0.9079   0.9385
egress_unequal_7  7      0.9283   0.9372
egress_mixed_6    6      0.9697   0.9679
egress_mixed_3    3      0.9567   0.9598
egress_mixed_7    7      0.9669   0.9670
segments_6        6      0.6803   0.7451
segments_3        3      0.8883   0.9164
segments_7        7      0.6568   0.7127
================  =====  =======  =======

The six runs that passed still pass at 1.0000, the status runs pass, and the
bench's twelve runs give the same figures (1.000000, 10.000 and 4.000). The
first form of the rule summed the claims of both ports in an adder, which
synthesis placed on a path of -158.6 ps by its own estimate. It was
replaced, before any layout, by a select of the room flags that the counters
already form, at -78.9 ps for the worst path of the block.

2  Segment rate under a random lane order
=========================================

With both ports choosing uniformly among the legal beats of all lanes, a
lane gets its share of the beats only on average. The block decides when a
beat is taken, never which lane it is for, so the lead of one lane over
another grows like a random walk. A lane that falls behind by more than it
holds runs dry, and the lanes ahead fill and hold the ports on their waiting
beats. ``scripts/lane_order_bound.py`` models the ports alone, with each lane
taking one beat every five cycles from a buffer of a given depth. Its output
for six lanes, 100,000 cycles and seed 1 is listed below.

=====  ============  ============
Depth  Common ready  Waiting rule
=====  ============  ============
5      0.7323        0.7800
8      0.8260        0.8465
20     0.9194        0.9226
40     0.9516        0.9524
80     0.9714        0.9717
160    0.9839        0.9840
=====  ============  ============

A copy of the RTL with 40-beat input FIFOs gave 0.9633 and 0.9743 at six and
three lanes in make rate-check, in line with the model. A column in half of
the segments uses its single SRAM port in every cycle, so a lane holds its
lead only in its five-entry input FIFO and the column write stages. No buffer
that fits the block gives one segment per lane cycle under this lane order,
and rate_segments_6, _3 and _7 stay listed.

3  Egress with unequal lanes
============================

Probes of the lane egress and of each lane's merge (copies of the RTL with
display statements) sorted every cycle without a segment by cause, and
every bus slot by owner and use, over 9,000 to 12,000 cycles in the middle
of each run.

In egress_mixed_6 on 043e6b9, lanes 0 and 3 formed a segment in 97.8% of
their cycles and lost the rest to ``out_ready`` low, and lane 5 formed one in
92.0% and lost the rest to empty column heads with an empty input FIFO.
Lane 5's column 2 has two runs every 63 rows, so lane 5 needs 0.1063 beats
on port 0 for each row against 0.1 for lanes 0 and 3. Taken in turn, the
ports wait on the beats for lanes 0 and 3, whose FIFOs are full, so lane 5
gets port 0's beats at the rate that lanes 0 and 3 use theirs. A copy in
which lanes 0 and 3 dropped their ranges, so that the egress never held
them, gave 1.000, 1.000 and 0.940 segments per lane cycle, and the same
0.940 for the third lane of egress_mixed_3 and egress_mixed_7. With any
finite buffer the third lane therefore stays at 0.940 of the others, and the
egress at most 3.00 + 1.016 x 0.940 = 3.955 records (0.989 beats) per cycle
under this traffic, whatever the egress does.

In egress_unequal_6 the quiet lanes 0 and 2 need 0.11 beats on port 0 for
each row, so they run at about 0.91 of the full lanes, and four records per
cycle need the full lanes at 0.967 with every bus slot used. There, the quiet
lanes owned about 300 slots each and left about 60% of them empty, because a
lane asks for slots as soon as a record arrives, and lane 0, last on the
bus, has no lane below to fill them. The full lanes lost slots too: with two
run banks a lane that waits for a slot stops its merge, and the merge then
restarts too late for the next slot.

Two changes to the lane egress were tried on copies and not kept. A third
run bank alone gave 0.9838 (trickle), 0.9647 and 0.9607 (unequal, six and
seven lanes) and 0.9661, 0.9598 and 0.9663 (mixed, six, three and seven
lanes). With it, asking for slots only while a beat is closed or closing, or
while records arrive in two cycles running, gave 0.9936, 0.9838, 0.9808,
0.9564, 0.9647 and 0.9543. That form synthesized to 112,444 cells with 888
more registers (043e6b9: 110,718), beyond the 110,000 cells that sign-off
fits, and it takes the mixed runs further from their bound, so none of the
misses would close. The misses stay listed in signoff/pending.

4  Layout
=========

Run 55 is ``make flow`` on commit 043e6b9 with the scripts of run 52. It
routed with +6.3 ps of setup at SS by the flow's own extraction, below
release 1.1's +8.0 ps, on a column's ``at_limit`` flag and two predicate
range flags, because the ECO repaired setup only to a 5 ps margin. Commit
38c054c raises that margin to 10 ps, and run 56 repeats the flow with it.
Every stage before the ECO gave the same database, and the ECO swapped the
threshold voltage of six cells. The figures of run 56 are compared below
with run 52.

=============================================  ===============  ===============
Figure                                         Run 52           Run 56
=============================================  ===============  ===============
Synthesized cells                              108,792          110,718
Placed setup WNS at SS, ideal clocks           -38.1 ps         -71.0 ps
Global-route edges over capacity               83               121
Setup WNS at SS, func and mbist                +9.6 ps          +10.7 ps
Hold WNS at FF, every mode                     +9.5 ps          +9.4 ps
Router violations                              0                0
Routed cells                                   131,955          133,965
Hold delay cells                               6,714            7,464
Mean ``clk`` insertion at SS, FF               521.3, 318.3 ps  533.8, 325.3 ps
``clk`` skew at SS                             27.9 ps          43.0 ps
Port registers from the mean, SS and FF        +9.4, +7.2 ps    +20.9, +16.2 ps
Clock slew after the tree, TT                  42.6, 43.6 ps    40.5, 43.2 ps
SLVT share                                     4.8%             4.6%
Liberty against flat timing, SS, TT, FF        -1.7, -1.5,      -1.7, -1.5,
                                               -1.0 ps          -0.9 ps
=============================================  ===============  ===============

The synthesis gave 1,926 more cells for a change of a few gates, with 0.2%
more area: it sized the block afresh around a new worst path, with fewer LVT
and more RVT cells and about 1,300 more inverters. The count is 0.7% over
the 110,000 cells that sign-off is known to fit, and sign-off ran whole on
it (section 5). The views of run 56 are committed (5c71821), with the
routed netlist proved equivalent to the RTL and every view check passing.
The floorplan (16 chains of 2,288 or 2,289 flip-flops), timing, SRAM
stripe, clock, clock slew and target checks pass, the last with the routed
cells and the insertion open as listed.

5  Mutants and the record FIFO testbench
========================================

Sign-off's mutant check in the CI run of commit b6f25ba caught 26 of 30 and
18 of 20, against 26 and 19 on commit 02538df (run 53). The new survivor
inverts ``head_clear`` in the selection queue of lane 1, which lets a read of
the SRAM start while the head may have no room for its data. The sign-off
testbench did not catch it, and the rate runs showed only a lower figure in
egress_mixed_3 (0.9546 against 0.9598) when it was planted by hand into that
instance alone. ``make queue-check`` (commit d16a32c) drives both record
FIFOs alone with a producer that pushes up to four records after the room
falls and a consumer that stops in bursts. It passes on the RTL with seeds 1
and 2 (16,353 and 16,640 records) and fails with the mutant planted in the
module: ``QUEUE FAIL: queue 1: record 22 is c7d82aad00000035, expected
5144bff400000030 (cycle 76)``. It runs in CI and in ``make signoff`` from
commit abc0947. The other survivors are those of run 53.

6  Sign-off
===========

Run 57 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` from a clean clone of
commit b6f25ba with an empty build folder. Its synthesis and routed DEF are
byte for byte those of run 56. Every own step up to the clock slew passed:
synthesis, flow, views, Liberty ports, committed views, IR sources, clock,
floorplan, timing, SRAM stripes, scan (16 chains, 1,155 s), cut chain
(1,189 s), reset, rate (with its listed misses), SLVT, targets (with theirs)
and clock slew. As the ``signoff`` step began, the machine's disk filled with
scratch files of earlier trials and a CI run beside it, and every process
stopped. The scratch files were removed, and the two remaining steps were
run by hand on the same build with the commands of ``scripts/signoff.sh``:
``signoff run signoff/rpe.toml --out build/signoff/rpe --record -j 4`` (about
1 hour 48 minutes) and ``make check-power-goal`` on its activity. Its main
figures are listed below.

==========================================  ===========================================
Check                                       Run 57
==========================================  ===========================================
verdict                                     ``SIGNOFF OPEN``, 28 passed, open goals and
                                            faults (listed)
slack                                       54 of 54, setup +11.2 ps at SS (``s0_tdest[3]``
                                            to a lane credit), hold +8.95 ps at FF
bench, coverage, gatesim                    16 of 16, 3 of 3, 24 of 24
mutants                                     26 of 30 and 18 of 20 caught
drc, lvs, routing, ir, electrical           pass; DRC on 159 of 792 windows, 84,950
                                            stock markers not judged
clocks, sdc, constrained, exceptions        pass
rebuilt, lock, equiv, rtl, crossings        pass
goals                                       ``logic_and_clock_power_mw`` 42.274 against
                                            42.23 (listed)
faults                                      7 of 8; ``clock_tree_upsized`` cannot be
                                            judged while the goal is missed (listed)
``power_mw``                                242.93 mW
own power estimate                          42.77 mW (15.46, 15.68, 11.63), fail (listed)
==========================================  ===========================================

Sign-off's power groups are 15.07 mW of clock, 15.65 mW of sequential and
11.56 mW of combinational power, against 16.05, 15.70 and 11.69 mW in run
53. The clock power fell by 1.0 mW with the clock scripts unchanged, and the
goal is now missed by 0.04 mW. The hold at FF, +8.95 ps on a scan link
between two egress record registers of lane 3, misses release 1.2's target
of +9.0 ps by 0.05 ps, where run 53 gave +9.005 ps, and is listed again as
target_hold_ff. ``--record`` wrote run 57's figures to runs/signoff.csv.

7  Not run
==========

No ``make signoff`` ran whole without the stop of section 6. The release run
was not made, since signoff/pending is not empty. The MBIST sweep was not run
again, because no change touched the BIST paths. ``make queue-check`` is not
part of run 57, whose commit predates it; it passed on the main branch
(section 5) and in CI.
