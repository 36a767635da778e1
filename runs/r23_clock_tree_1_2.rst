=====================================================
Runs 33 to 37: clock tree, gating and hold of 1.2
=====================================================

Runs 33 to 37 judge the clock tree, register gating and hold plan of
release 1.2 (Specification, sections 5.2, 8 and 9.1) at the tree stage and
after routing, against release 1.1 and its census (run 32). Runs 33 and 36
are trial trees: the tree stage alone, with one setting changed at a time
through ``LAYOUT_SETTINGS``, on the placement of run 31 (release 1.1's
netlist) and of run 34 (the netlist with the new gates of commit 0d23b90).
Runs 34, 35 and 37 are whole layouts from synthesis to GDS.

1  Trial trees
==============

The trial trees are listed below. Figures are from the tree stage, with
wires estimated from the placement: mean ``clk`` insertion at the
registers at SS, the delay cells and clock tree buffers that the stage
added, the clock gates after copying, and setup and hold WNS (func, SS and
FF). The estimate prices clock wire higher than the routed extraction, so
the insertion figures compare the trials with each other, not with the
routed runs. Release 1.1's tree stage (run 31) added 11,110 delay cells and
4,043 tree buffers, with 287 gates and taps from 435 to 566 ps before
padding.

==========  =============================================  =========  ======  =======  =====  =======  ======
Trial       Change against the trial named                 Insertion  Delay   Tree     Gates  Setup    Hold
                                                           (ps)       cells   buffers
==========  =============================================  =========  ======  =======  =====  =======  ======
33/E1       gate copies, ICGx2, 24 registers, 20 um        453.0      5,631   3,813    2,342  +0.7     +5.1
33/E2       E1, trunk of BUFx24, 110 um line step          491.7      7,114   3,799    2,342  +1.7     +5.5
33/E3       E1 with ICGx3, 32 registers, 24 um             445.7      5,367   3,441    1,749  +0.6     +5.4
33/E6       E3, shift exception (section 5.3)              445.7      3,532   3,441    1,749  +1.2     +3.4
33/E4       E6, leaf slew aim 50 ps                        481.7      3,479   2,822    1,749  +0.4     +4.1
33/E5       E6, SRAM clock one level up                    444.4      1,868   3,441    1,749  +4.4     +4.1
33/E7       E6, 110 um line step                           436.8      3,446   3,441    1,749  +1.0     +5.5
33/E8       E7, leaf slew aim 45 ps                        434.4      3,669   2,788    1,749  +0.9     +5.0
36/E10      run 35's settings with ICGx5 copies            435.2      2,445   2,623    1,843  +11.6    +5.0
36/E11      run 35, 16 registers, 16 um                    470.6      2,775   4,190    3,107  +11.0    +4.1
36/E12      run 35, copies by tap column only              449.1      2,744   3,727    510    +13.9    +4.7
36/E13      run 35, 64 registers, 40 um                    478.7      2,429   3,345    962    +11.3    +4.6
36/E14      run 35, root line of one stage                 460.8      2,011   2,779    1,843  +11.5    +3.5
36/E15      E14, copies by tap column only                 454.7      2,719   3,727    510    +15.1    +4.6
36/E16      E14, no copies                                 522.1      6,840   3,854    331    +10.3    +5.8
36/E17      E15, ICGx1 copies, leaf slew aim 55 ps         467.7      2,236   3,463    510    +15.0    +3.0
36/E18      E16, leaf slew aim 55 ps                       511.9      6,180   4,523    331    +12.3    +5.8
==========  =============================================  =========  ======  =======  =====  =======  ======

The gate copies remove the deep trees below the gates: without them
(E16, E18) the trees below the gates take 70 ps and the insertion is 60
to 70 ps longer. The shift exception takes 1,835 delay cells off the tree
stage alone (E3 against E6), and the SRAM clock one level up another
1,664 (E5 against E6), with 3 ps more setup. A trunk of BUFx24 is slower,
since each cell loads the one before it more. The insertion varies by
20 to 40 ps between trials with the tap that ends latest, because the taps
are padded to it: tap 4 (x 217 to 271 um) ended latest in most trials.

The power of the trial trees was estimated at TT with the workload
activity of run 31's sign-off (``scripts/power_estimate.tcl``, placement
wires). On release 1.1's tree stage this method gives 47.06 mW for the
clock, sequential and combinational groups against sign-off's 46.93 mW.
The registers behind the new gates keep their ungated activity in this
estimate, so it leaves out what those gates save.

==========  ========  ==========  =============  ========
Tree        Clock     Sequential  Combinational  Together
            (mW)      (mW)        (mW)           (mW)
==========  ========  ==========  =============  ========
Run 31      17.64     18.55       10.87          47.06
Run 35      18.84     17.74       10.45          47.03
E14         18.81     17.75       10.51          47.07
E15         16.74     17.74       10.48          44.97
E16         15.42     17.73       10.50          43.66
E17         15.03     17.76       10.38          43.16
E18         15.07     17.77       10.54          43.38
==========  ========  ==========  =============  ========

Copies for clusters of 32 registers cost about 2 mW of clock power against
copies by tap column (E14 against E15): each copy's clock pin (2.19 fF)
and the wire to it switch in every cycle, while the tree below a gate
switches only when the gate is open. Copies by column with ICGx1 and a
leaf slew aim of 55 ps (E17) drew the least, so run 37 takes them.

2  Whole layouts
================

Run 34 is the first whole layout with the new gates, copies for clusters of
32 registers, the trunk rule, the shift exception and hold repair that keeps
10 ps of setup. Run 35 adds the SRAM clock one level up. Their figures are
listed below against run 31 (flow's own routed timing, the project's clock
check and cell census).

==============================  =========  =========  =========
Figure                          Run 31     Run 34     Run 35
==============================  =========  =========  =========
Setup WNS, SS, func             +6.1 ps    +22.4 ps   +12.4 ps
Setup WNS, SS, mbist            +6.1 ps    +27.5 ps   +12.4 ps
Hold WNS, FF, every mode        +9.5 ps    +9.0 ps    +9.0 ps
Hold WNS, SS, every mode        +19.5 ps   +23.9 ps   +21.2 ps
Mean ``clk`` insertion, SS      555.0 ps   434.8 ps
Routed cells                    140,934    129,299    128,150
Delay cells                     17,494     6,034      4,839
==============================  =========  =========  =========

Run 34's delay cells by class were scan input 1,201, SRAM input pin 2,184,
input port path 1,349, same tap 796, across taps 481, ring 15 and MBIST
only 8. The insertion splits into 70.8 ps of root line, 128.4 ps of splits,
21.0 ps of taps, 46.3 ps of tap pads, 118.0 ps of tree, 30.2 ps of gates and
18.8 ps below them.

Sign-off ran its ``power``, ``equiv``, ``rtl`` and ``structure`` checks on
run 34. All passed. The clock, sequential and combinational groups drew
44.71 mW against 46.93 mW in release 1.1: the sequential group fell by
2.90 mW, the new gates' share of it, and the clock group rose by 0.69 mW.

==============  =========  =========
Group (mW)      Run 31     Run 34
==============  =========  =========
Clock           17.079     17.772
Sequential      18.523     15.626
Combinational   11.323     11.312
Together        46.925     44.710
Total           247.849    245.630
==============  =========  =========

Of run 34's clock group, 1.23 mW was in the 1,843 gates and 14.67 mW in
the tree above them, against 0.22 and 13.24 mW in release 1.1. The sign-off
equivalence check compared the netlist with the copies in place and passed.
The project's own equivalence check gave no answer on a netlist with
copies: the copies' latches have no partner in the RTL. It now folds the
copies back into their gates first, which needs each copy's enable to come
from its gate's driver through buffers alone. In run 34, setup repair had
copied the driver of one enable (``remap15454`` and ``remap17140``, both
OR2 of the same inputs), and the fold stopped on it, so the flow now keeps
each enable's driving cell whole.

The flow's timer was measured on run 34's tree stage
(``scripts/hold_endpoints.tcl``): every one of the 36,568 register clock
pins has a clock in ``func``, ``mbist`` and ``shift`` at FF, also behind
the 1,843 gates whose test enable ``shift`` holds at 1. ``mbist`` timed
76,628 hold endpoints against 75,072 in release 1.1, and ``shift`` no
longer times the 1,824 shadow and status D pins fed from the other clock.

3  Run 37
=========

Run 37 is the whole layout with copies by tap column (ICGx1), leaf slew aim
55 ps and the SRAM clock one level up: commit bd44d5e, whose settings file
differs from the run's working copy only by one variable that no stage
reads. The continuous-integration check of commit 3f28a37, run in a clean
clone, routed the same DEF byte for byte, with the shift exception in its
later form. Its figures against release 1.1 are listed below.

==============================  ==============  ==============  ===================
Figure                          Run 31 (1.1)    Run 37          Source
==============================  ==============  ==============  ===================
Clock, sequential and           46.925 mW       40.915 mW       sign-off power
combinational power
``power_mw``                    247.849 mW      241.834 mW      sign-off power
Setup WNS, SS, func and mbist   +8.0 ps         +20.5 ps        sign-off timing
Hold WNS, FF, every mode        +8.981 ps       +8.975 ps       sign-off timing
Hold WNS, SS, every mode        +19.5 ps        +26.2 ps        sign-off timing
Mean ``clk`` insertion, SS      555.0 ps        443.4 ps        clock check
Mean ``clk`` insertion, FF      339.5 ps        272.6 ps        clock check
Port registers from the mean    +13.1, -9.5 ps  +18.8, +11.5 ps clock check (SS, FF)
Clock slew at TT, after tree    \-              53.7 ps         ``make clock-slew``
Routed cells                    140,934         129,610         cell census
Delay cells                     17,494          6,901           cell census
Clock tree buffers              4,138           3,530           cell census
Clock gates                     287             510             cell census
SLVT share                      3.3%            4.0%            ``slvt_share.py``
==============================  ==============  ==============  ===================

Sign-off's power check ran on run 37 with the activity of its own
workload simulation. The groups below are summed from its instance table
with its own grouping; the run was stopped before it wrote its report,
for the reason below.

==============  =========  =========
Group (mW)      Run 31     Run 37
==============  =========  =========
Clock           17.079     14.125
Sequential      18.523     15.637
Combinational   11.323     11.153
Together        46.925     40.915
Macro           200.924    200.919
Total           247.849    241.834
==============  =========  =========

The clock, sequential and combinational groups fell by 6.01 mW (12.8%),
under the goal of 42.23 mW. The project's own estimate of the same goal
(``make check-power-goal`` with run 37's activity, placement wires) gave
41.21 mW; on release 1.1's final database it gives 47.19 mW against
sign-off's 46.93 mW.

The same run timed ``func`` and ``mbist``: setup at SS +20.5 ps in both
(release 1.1: +8.0 ps), hold at SS +26.2 ps, hold at FF +8.975 ps in
``func`` (release 1.1: +8.981 ps, on a scan link of the same kind). Its
``shift`` timing had run 73 minutes at SS, against 14 minutes in release
1.1, when it was stopped: the shift exception then named 36,555 scan D
pins as ``-through`` points. It now names the 1,824 shadow and 80 status
D pins as ``-to`` points, which excludes the same paths (run 34's
endpoint count) and timed as fast as no exception in a trial on run 37
(53 s against 55 s for one hold report).

A second sign-off run on run 37 with that constraint timed every mode at
SS, TT and FF in 13 to 15 minutes a scene. Its ``slack`` check passed (54
of 54 items) and its ``electrical`` check passed (19 of 19). The worst
figures are listed below. Its ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks had not finished 70 minutes later (in release 1.1
they end about 3.8 hours into a whole run) and the run was stopped, so
they were not judged on release 1.2.

=======  ==========  ==========  ==========
Mode     Setup, SS   Hold, SS    Hold, FF
=======  ==========  ==========  ==========
func     +20.5 ps    +26.2 ps    +8.975 ps
mbist    +20.5 ps    +26.2 ps    +8.975 ps
shift    +3,883 ps   +26.2 ps    +8.975 ps
=======  ==========  ==========  ==========

The worst setup path is now the merge loop (``seg_end`` to ``seg_start``
in lane 3), no longer the ingress credit path of release 1.1. The worst
hold at FF is a scan link between two record registers of lane 5's
egress whose gates hang on one leaf buffer, with no cell to pad it, as in
release 1.1 (8.981 ps). The worst ingress hold at FF is +12.4 ps
(``s1_tdata[8]`` into ``u_ingress.data_q[248]``).

The delay cells by class and stage are listed below. Global routing added
most of them, on scan links and same-tap paths below the gates, whose wires
the tree stage had only estimated.

============  ======  ========  ========  ====  ====  ======  ======  =====
Stage         Scan    SRAM      Input     Ring  MBIST Same    Across  Total
              input   input     port            only  tap     taps
============  ======  ========  ========  ====  ====  ======  ======  =====
Placement     6       0         118       0     0     0       0       124
Tree          645     583       832       4     3     179     126     2,372
Global route  1,416   280       163       9     11    1,676   544     4,099
ECO           102     65        20        6     0     49      64      306
Total         2,169   928       1,133     19    14    1,904   734     6,901
============  ======  ========  ========  ====  ====  ======  ======  =====

The insertion splits into 71.1 ps of root line, 129.3 ps of splits,
21.1 ps of taps, 42.7 ps of tap pads, 103.0 ps of tree above the gates,
29.1 ps of gates and 46.2 ps below them (SS). The taps were padded to tap 4
(x 217 to 271 um), 418 ps before padding against 364 to 397 ps for the
others at the tree stage.

The own checks run on run 37 passed: the clock check at the tree and after
the ECO, the floorplan check, the routed-timing check, the SRAM stripe
check, the shift simulation through all 16 chains (0 wrong bits), the
cut-chain check, ``make equiv`` on the routed netlist with its 179 gate
copies folded (EQUIVALENT, exit 0, 36 s), the clock slew at TT after the
tree (53.7 ps at ``scan_lockup_0``, 47.4 ps at an ungated pin) and the
project's power estimate of the goal from run 37's own activity
(41.21 mW). Sign-off's ``equiv``, ``rtl``, ``structure`` and ``crossings``
passed on it.

The cut-chain check first failed on run 37. The cut flip-flop took the
scan input of a flip-flop deep in another chain, so the path to the cut
chain's output was longer than the bench's flush of 3,000 cycles, the
chain read unknown (``scan_out is x at cycle 2999 after the flush``) and
the check found no line for chain 3. The cut now takes the stream behind
the next chain's scan input buffer, and the check passed: chain 3 reads
2,249 of 2,284 flip-flops with 1,508 of 3,752 bits wrong, every other
chain as built (commit 4976993).

4  Targets missed
=================

Two targets of release 1.2 are missed after three whole layouts (runs 34,
35 and 37) and the seventeen trial trees, and are listed in
signoff/pending.

The mean ``clk`` insertion at SS is 443.4 ps against 420 ps; the best was
434.8 ps (run 34). About 221 ps of it is the trunk from the pin to the
taps (seven BUFx12f stages over some 400 um, already on wide M6 and M7
wire), which the matched split of DR-17 fixes, and about 43 ps the pads
that bring every tap to the latest one. Copies of the gates for clusters
of registers take about 20 ps off the trees below the taps, but cost about
2 mW of clock power that the power target cannot spare.

The routed block holds 129,610 cells against 125,000; the best was 128,150
(run 35). Synthesis, setup and design-rule repair, scan and port buffers
come to about 119,000 cells before any clock tree or delay cell, as in
release 1.1 (run 32), which leaves about 6,000 for both. The tree and its
gates need about 3,700 and hold repair about 5,000 to 7,000.

5  The power goal's fault
========================

Sign-off refused the fault on its goals check ("fails = 'goals' is not a
check that can catch a fault"), so the fault ``clock_tree_upsized`` is
caught by the project's own check of the same goal. Sign-off's faults
check, run with this fault alone on run 37's build and activity, passed
in 955 s: the clean copy gave 41.207 mW and PASS, and the copy with every
clock buffer made a BUFx24 and every gate an ICGx8DC (4,040 cells) gave
53.111 mW and ``POWER GOAL FAIL``.

6  Not run
==========

The whole sign-off, the views, the faults check with every fault and the
``--record`` run were not made on run 37. Sign-off's ``clocks``, ``sdc``,
``constrained``, ``exceptions`` and ``gatesim`` checks were not judged on
it, so the clock slew at TT rests on the project's own check after the
tree, and the new shift exception's comments have not been read by the
``exceptions`` check. The mutants, coverage and bench ran on the RTL of
commit 0d23b90 (27 of 30 and 19 of 20 mutants, the new survivor an
equivalent one: the local reset in the column marks' gate enable, whose
registers have no reset).
