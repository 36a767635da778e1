==============================================================
Runs 47 and 48: clock slew, views of release 1.2 and sign-off
==============================================================

Run 47 is the whole layout of commit 05a2de5, which mends the clock slew
that the project's check found on run 45. Run 48 is ``make signoff
SIGNOFF_ARGS="--record -j 4"`` from a clean checkout of commit b4141be with
an empty build folder. Both rebuild the same routed database: the DEF of
run 47 and that of run 48's rebuild are byte for byte equal.

1  Clock slew
=============

The project's clock slew check (``make clock-slew``, TT, every register,
gate and SRAM clock pin after the tree stage, limit 60 ps) failed on run 45
at the clock pin of a gate copy in lane 2's input FIFO::

    pins       count  worst ps  worst pin
    gated      30192      49.5  scan_lockup_0/CLK
    ungated     6994      72.6  u_lane_gen[2].u_lane.u_fifo.g_entry[1].u_gate.u_icg_copy_1/CLK

A listing of every clock net with a pin over 50 ps at TT showed three
causes. The upper nets of the tap trees spanned up to 120 um (the top net of
tap 3 ran from y = 20 to y = 138 um), beyond the reach of the tree builder's
leaf slew aim, and the gate copies hung on them saw up to 81 ps at their
clock pins. The tap pads, chained between a tap cell and its tree, were
BUFx2 to BUFx6f cells driving trees that had been sized for a BUFx12f: 86.5
ps on the net below tap 5's pad and 112.8 ps on the 120 um wire below the
``ring_clk`` pad. The lockup latch of chain 0 was placed midway between the
last ring flip-flop (x = 32 um) and the first ``clk`` flip-flop, 70 um from
the leaf buffer that clocks it.

The tree builder now keeps every wire between two tree cells within 50 um
(``clock_buffer_distance``), the pads are chained ahead of the tap cell so
that the tap cell still drives its own tree, and the lockup latch is placed
beside the flip-flop on whose leaf it hangs. A first trial with the first
two changes alone brought the gate copies to 43.2 ps and left 62.2 ps at the
lockup latch. Run 47 has all three. The figures of both layouts are listed
below, from the flow's own extraction and the project's checks.

=============================================  ===============  ===============
Figure                                         Run 45           Run 47
=============================================  ===============  ===============
Clock slew behind gates, after the tree, TT    49.5 ps          35.2 ps
Clock slew elsewhere, after the tree, TT       72.6 ps          43.2 ps
Clock slew, final layout, TT                   not measured     28.7, 43.5 ps
Setup WNS at SS, func                          +7.7 ps          +14.4 ps
Setup WNS at SS, mbist                         +7.7 ps          +21.5 ps
Hold WNS at FF, every mode                     +9.3 ps          +9.2 ps
Routed cells                                   130,183          129,895
Hold delay cells                               6,757            6,236
Mean ``clk`` insertion at SS                   463.8 ps         486.1 ps
Mean ``clk`` insertion at FF                   283.8 ps         300.4 ps
Port registers from the mean, SS and FF        -21.1, -13.8 ps  -11.1, -7.7 ps
``clk`` skew at SS                             not listed       29.8 ps
SRAM clock pins from the mean, SS, mean        -16.4 ps         -9.1 ps
SLVT share                                     4.5%             4.7%
=============================================  ===============  ===============

The shorter tree wires cost 22 ps of mean insertion at SS, because the taps'
trees are one level deeper (tap latencies of 398 to 466 ps before padding,
against 370 to 437 ps in run 45). The insertion target of 420 ps was
already missed and stays listed.

On the final layout of run 47 at SS, which the check does not judge, the
registers behind gates reach 44.5 ps and the SRAM clock pins 64.9 ps
(``u_lane_gen[4].u_lane.u_run_fifo``). Each SRAM has a leaf buffer of its own,
a copy of the nearest register leaf buffer, driving the macro's clock pin of
about 25 fF.

2  Views
========

``make views`` on run 47 passed every check, the Liberty port check
included. Its table gives the model against flat timing in ``func`` within
-1.5 ps at SS, -1.3 ps at TT and +1.9 ps at FF, against a bound of 2.0 ps.
On run 41 the same check had failed by 12.1 ps at ``s0_tdest[4]``, whose
worst path ended at a credit counter clocked about 66 ps before the mean.
In run 47 the port registers are within 11.1 ps of the mean at SS. The
views are committed (commit 8173462) and name layout commit 05a2de5.

The views step of ``make signoff`` now runs the LEF, SPEF, netlist, SDC and
GDS views and their checks in one step, and the Liberty models with their
port check in another, each with its own verdict. The comparison with the
committed views is a third.

3  Sign-off of run 48
=====================

Run 48 took 4 hours 8 minutes and printed 15 passed, 0 open and 4 failed. The steps of ``make signoff`` ended
as listed below.

=================  ==========  =================================================
Step               Result      Note
=================  ==========  =================================================
synth, flow        pass        routed DEF byte for byte run 47's
views, liberty     pass        every view check, Liberty within 1.9 ps of flat
views_check        pass        the committed views of commit 8173462, 7 of 7
clock, floorplan,  pass        port registers -11.1 ps SS, -7.7 ps FF
timing, stripes
scan, scan_cut     fail        simulator time-out at 1,800 s (section 4)
reset, rate        pass, open  rate: the three rates listed in signoff/pending
slvt, targets      pass, open  4.7%; cells and insertion listed
clock_slew         pass        43.2 ps at TT after the tree
signoff            fail        27 passed, goals and faults failed
power_goal         fail        42.81 mW against 42.23 mW by the project's estimate
=================  ==========  =================================================

The ``signoff`` step's last line was::

    SIGNOFF FAIL rpe (not signed off): 27 passed; failed: goals, faults; not
    applicable: lock, frozen, antenna, levels, record

Bench, design, coverage (100% lines and branches), mutants (86.7% and 85%),
gate-level simulation (24 of 24), size, equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, power, IR drop (1.38%, 9.7 mV),
DRC (no error, 83,261 stock markers not judged), LVS, corners, parasitics,
slack (54 of 54), clocks (24 of 24), electrical (19 of 19), sdc,
constrained, exceptions and rebuilt (7 of 7) passed. The lock check was not
applicable, because the clone did not sit beside the locked folder; ``signoff
run --only lock`` in the working folder passed 3 of 3 on commit 686e1ae.

``goals`` failed on the power goal::

    fail logic_and_clock_power_mw: 42.659 (at most 42.23)

The clock, sequential and combinational power was 15.78, 15.71 and 11.18
mW, against 14.61, 15.72 and 11.12 mW in run 46 on run 45's layout. The
mend of section 1 costs 1.17 mW of clock power, in the deeper tap trees and
their buffers. ``faults`` then ended in error on the power fault
(``clock_tree_upsized``), whose check is the project's own estimate of the
same goal and fails on the clean project too. ``power_mw`` was 243.66 mW.

Setup was +23.5 ps at SS in ``func`` and +29.0 ps in ``mbist``, and hold
+8.9 ps (8.934) at FF in every mode, below release 1.2's target of +9.0 ps
as in run 46. The clock skew was 25.8 ps, the port skew 11.2 ps and the
clock slew that sign-off reads 29.2 ps.

``--record`` wrote the run's figures into the clone's runs/signoff.csv.
They are not committed, because the run failed, and runs/signoff.csv still
holds run 26's.

4  Shift check on one thread
============================

In run 48 the shift check (``scan``) and the cut-chain check
(``scan_cut``) of ``make signoff`` both reached the simulator's time-out of
1,800 s with no chain line, on four threads. The shift check of run 45 had
been stopped at 20 minutes in the same way. The netlist is the same as run
47's, byte for byte, and in the working folder of run 47 the same command
passed in 226 s. Further runs of that netlist, each from an empty cache,
showed that on four threads the simulator's run time followed the folder
that it ran in, with all four threads busy in the slow runs and about one
thread busy in the fast ones (the tools' notes, section 5.3).

Run 49 is the check on one thread (commit 686e1ae) in two fresh clones of
the main branch, in folders where four threads had been slow:

==============================  ===============================================  =====
Check                           Result                                           Time
==============================  ===============================================  =====
``make scan-check``             Pass, chains of 2,287 and 2,288, balance 0.0004  227 s
``make scan-check``, 2nd clone  Pass, the same                                   217 s
``make scan-check-cut``         Pass, chain 4 cut: 2,170 of 2,287 flip-flops,    214 s
                                1,485 of 3,831 bits wrong, every other chain
                                as built
==============================  ===============================================  =====

Run 48 itself ran with four threads, so its ``scan`` and ``scan_cut``
steps stand as failed. No whole ``make signoff`` has run since the change.

5  Trial with tree wires of 80 um
=================================

Run 50 is a trial layout of run 47's sources with ``clock_buffer_distance``
at 80 um, on a working copy, to see how much of the clock power the bound
on tree wires costs. It was not taken into the main branch, because no
whole sign-off could follow it in the same session. Its figures against run
47 are listed below. The power is the project's own estimate with run 48's
activity, which gave 0.15 mW more than sign-off's figure on run 47's layout.

=============================================  ===============  ===============
Figure                                         Run 47 (50 um)   Run 50 (80 um)
=============================================  ===============  ===============
Clock slew after the tree, TT                  35.2, 43.2 ps    35.1, 51.2 ps
Clock, sequential, combinational, estimate     42.81 mW         41.97 mW
Setup WNS at SS, func and mbist                +14.4, +21.5 ps  +17.3, +18.0 ps
Hold WNS at FF                                 +9.2 ps          +9.6 ps
Routed cells                                   129,895          130,996
Hold delay cells                               6,236            7,589
Mean ``clk`` insertion at SS                   486.1 ps         459.5 ps
Port registers from the mean, SS               -11.1 ps         +18.2 ps
SLVT share                                     4.7%             6.8%
=============================================  ===============  ===============

At 80 um the slew stays within the limit and the power estimate within the
goal, at the cost of 1,353 more delay cells, 7 ps more port spread and a
larger SLVT share. The worst slew is then at a gate copy in lane 2's
selection queue. This is the first change to try for the power goal, with a
whole sign-off after it.
