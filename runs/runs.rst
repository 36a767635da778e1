==========================
Runs of the evaluator flow
==========================

Each run is listed below with the commit of its RTL and scripts. Slack is
at SS (0.63 V, 100 C) with 5% OCV and 25 ps setup uncertainty; hold is at FF
with 8 ps. Placed timing uses ideal clocks. Overflow is the global router's
count of gcell edges over capacity. A record of each run that decided
something stands beside this file.

===  ========  =========  ===============  ===============  ==========  ========  ====  =========  =======  ============  =======================================
Run  Commit    Stage      Setup WNS func   Setup WNS mbist  Setup TNS   Hold WNS  DRC   Overflow   Cells    Utilization   Record
===  ========  =========  ===============  ===============  ==========  ========  ====  =========  =======  ============  =======================================
1    51b218a   synthesis  -319 ps (est.)   \-               -76,518 ps  \-        \-    \-         109,746  \-            r01_first_synthesis.rst
2    51b218a   placement  -67.1 ps         -336 ps          -826 ps     \-        \-    1 edge     112,000  61.8 %        r02_first_placement.rst
3    51b218a   routing    -81.6 ps         -81.6 ps         -170.5 ps   -35.4 ps  8     0          153,615  67 %          r03_first_route.rst
4    fd65e1e   synthesis  -136 ps (est.)   \-               \-          \-        \-    \-         108,582  \-            r04_size.rst
5    fd65e1e   placement  -49.1 ps         -497.4 ps        -448 ps     \-        \-    \-         \-       62.2 %        r05_collar_compare.rst
6    c3f710c   placement  -39.2 ps         -73.8 ps         -108 ps     \-        \-    6 edges    \-       62.2 %        r05_collar_compare.rst
7    fd65e1e   routing    -112.2 ps        -112.2 ps        -114.6 ps   -85.8 ps  8     0          154,052  \-            r03_first_route.rst
8    c3f710c   bench      \-               \-               \-          \-        \-    \-         \-       \-            r06_bench_figures.rst
9    b54aa2a   placement  -94.9 ps         -94.9 ps         -1,562 ps   \-        \-    \-         109,711  61.8 %        r05_collar_compare.rst
10   see rec.  placement  -3.3 ps          -2.5 ps          -5.4 ps     \-        \-    \-         110,337  61.7 %        r07_column_timing.rst
11   see rec.  routing    -172.3 ps        -172.3 ps        -172.3 ps   -83.5 ps  0     0          157,548  68 %          r08_scan_and_hold.rst
12   see rec.  placement  -62.4 ps         -46.1 ps         -115.3 ps   \-        \-    \-         107,679  \-            r07_column_timing.rst
13   f489f1d   placement  +9.4 ps          -44.7 ps         -44.7 ps    \-        \-    \-         107,680  61.8 %        r07_column_timing.rst
14   739a744   routing    -6.1 ps          -6.1 ps          -7.5 ps     -2.8 ps   0     0          152,683  67 %          r08_scan_and_hold.rst
15   0b73a4f   routing    -5.7 ps          -5.7 ps          -13.4 ps    -2.3 ps   0     0          140,227  66 %          r08_scan_and_hold.rst
16   38bb2a2   routing    +6.7 ps          +6.7 ps          0           +9.7 ps   0     0          141,624  67 %          r09_signoff.rst
17   see rec.  routing    +5.7 ps          +8.3 ps          0           +9.4 ps   0     0          141,343  67 %          r09_signoff.rst
18   see rec.  routing    +5.7 ps          +8.9 ps          0           +9.4 ps   0     0          141,344  67 %          r10_clean_signoff.rst
19   5f0452a   routing    +6.1 ps          +6.1 ps          0           +9.5 ps   0     0          140,934  67 %          r10_clean_signoff.rst
20   f489f1d   bench      \-               \-               \-          \-        \-    \-         \-       \-            r11_merge_window.rst
21   7e907ce   finish     \-               \-               \-          \-        \-    \-         \-       \-            r12_sram_pin_ends.rst
22   a3b8eb7   routing    +6.1 ps          +6.1 ps          0           +9.5 ps   0     0          140,934  67 %          r13_closing_run.rst
23   d334167   bench      \-               \-               \-          \-        \-    \-         \-       \-            r14_mbist_sweep.rst
24   c592ecf   bench      \-               \-               \-          \-        \-    \-         \-       \-            r14_mbist_sweep.rst
25   c592ecf   views      \-               \-               \-          \-        \-    \-         \-       \-            r13_closing_run.rst
26   f007901   routing    +6.1 ps          +6.1 ps          0           +9.5 ps   0     0          140,934  67 %          r15_release_1_0.rst
27   b3bd3a7   bench      \-               \-               \-          \-        \-    \-         \-       \-            r16_merge_trace.rst
28   b3bd3a7   scan       \-               \-               \-          \-        \-    \-         \-       \-            r17_shift_environment.rst
29   bb46676   views      \-               \-               \-          \-        \-    \-         \-       \-            r18_views_and_paths.rst
30   fd5adaa   routing    +6.1 ps          +6.1 ps          0           +9.5 ps   0     0          140,934  67 %          r20_release_1_1.rst
31   cb5b1de   routing    +6.1 ps          +6.1 ps          0           +9.5 ps   0     0          140,934  67 %          r21_release_1_1.rst
32   cb5b1de   census     \-               \-               \-          \-        \-    \-         140,934  \-            r22_census_1_1.rst
33   see rec.  tree       \-               \-               \-          \-        \-    \-         \-       \-            r23_clock_tree_1_2.rst
34   see rec.  routing    +22.4 ps         +27.5 ps         0           +9.0 ps   0     0          129,299  65 %          r23_clock_tree_1_2.rst
35   see rec.  routing    +12.4 ps         +12.4 ps         0           +9.0 ps   0     0          128,150  65 %          r23_clock_tree_1_2.rst
36   see rec.  tree       \-               \-               \-          \-        \-    \-         \-       \-            r23_clock_tree_1_2.rst
37   see rec.  routing    +12.3 ps         +12.3 ps         0           +9.2 ps   0     0          129,610  65 %          r23_clock_tree_1_2.rst
38   see rec.  bench      \-               \-               \-          \-        \-    \-         \-       \-            r24_rates_and_status.rst
39   06eda86   routing    +6.7 ps          +10.1 ps         0           +9.1 ps   0     0          130,819  65 %          r24_rates_and_status.rst
40   84b77ec   routing    +5.5 ps          +5.5 ps          0           +8.3 ps   0     0          133,797  65 %          r24_rates_and_status.rst
41   debf381   routing    +7.2 ps          +7.2 ps          0           +9.7 ps   0     0          132,454  65 %          r24_rates_and_status.rst
42   debf381   sign-off   -7.1 ps          -7.1 ps          -7.1 ps     +9.5 ps   0     0          132,454  65 %          r24_rates_and_status.rst
43   see rec.  routing    +5.7 ps          +5.7 ps          0           +9.2 ps   0     0          131,809  65 %          r24_rates_and_status.rst
44   see rec.  routing    +16.0 ps         +16.0 ps         0           +9.7 ps   0     0          132,454  65 %          r24_rates_and_status.rst
45   39e6706   routing    +7.7 ps          +7.7 ps          0           +9.3 ps   0     0          130,183  65 %          r24_rates_and_status.rst
46   39e6706   sign-off   +13.7 ps         +13.7 ps         0           +8.9 ps   \-    \-         130,183  65 %          r24_rates_and_status.rst
47   05a2de5   routing    +14.4 ps         +21.5 ps         0           +9.2 ps   0     0          129,895  65 %          r25_clock_slew_and_views.rst
48   b4141be   sign-off   +23.5 ps         +29.0 ps         0           +8.9 ps   0     0          129,895  65 %          r25_clock_slew_and_views.rst
49   686e1ae   scan       \-               \-               \-          \-        \-    \-         \-       \-            r25_clock_slew_and_views.rst
50   see rec.  routing    +17.3 ps         +18.0 ps         0           +9.6 ps   0     0          130,996  65 %          r25_clock_slew_and_views.rst
51   abc5668   rates      \-               \-               \-          \-        \-    \-         \-       \-            r26_rates_and_layout.rst
52   02538df   routing    +9.6 ps          +9.6 ps          0           +9.5 ps   0     0          131,955  66 %          r26_rates_and_layout.rst
53   02538df   sign-off   +9.7 ps          +9.7 ps          0           +9.0 ps   0     0          131,955  66 %          r26_rates_and_layout.rst
54   043e6b9   rates      \-               \-               \-          \-        \-    \-         \-       \-            r27_ready_rule_and_rate_limits.rst
55   043e6b9   routing    +6.3 ps          +6.3 ps          0           +9.4 ps   0     121 edges  133,965  66 %          r27_ready_rule_and_rate_limits.rst
56   38c054c   routing    +10.7 ps         +10.7 ps         0           +9.4 ps   0     121 edges  133,965  66 %          r27_ready_rule_and_rate_limits.rst
57   b6f25ba   sign-off   +11.2 ps         +11.2 ps         0           +8.95 ps  0     121 edges  133,965  66 %          r27_ready_rule_and_rate_limits.rst
===  ========  =========  ===============  ===============  ==========  ========  ====  =========  =======  ============  =======================================

Runs 10 to 12 were made on working copies between commits b54aa2a and
f489f1d: run 10 and 11 on f489f1d without the pick_length clock gate at
medium synthesis effort, run 12 on the same RTL at high effort. Runs 13 to 15
use f489f1d, the frozen RTL, at high effort. Run 14 adds the scan input
constraints of commit 739a744 and the scan input buffers of the clock tree
stage, which landed in 0b73a4f. Run 15 is 0b73a4f with the re-stitched
chains and the second design-rule repair at placement. Run 16 adds the ECO
stage and the output buffers of commit 38bb2a2; its slack is after the ECO.
Run 17 adds input buffers and the design-rule margins after routing
(commit 1d421a9). Run 18 is the ECO stage of commit 7c01b37 run
again on the routes of run 17, which repairs the design rules of the scan
enable and BIST mode nets. Run 19 is the whole rebuild by ``make signoff``
from a clean checkout of 5f0452a. Run 20 traces the merge of the workload
run in the simulator. Run 21 runs the finish stage and the GDS merge of
commit 7e907ce again on the routes of run 19, with DRC and LVS. Run 22 is
the whole rebuild by ``make signoff`` from a clean checkout of a3b8eb7
(r13_closing_run.rst). Run 23 is the MBIST fault sweep, and run 24 the
bench, coverage and mutants with the new fault run. Run 26 is release 1.0, the
whole rebuild by ``make signoff`` from a clean checkout of f007901, with
the hand-off views and their checks (r15_release_1_0.rst). Run 27 is the
merge trace bench and the segment windows between closings of the ports.
Run 28 is the shift check and the cut-chain check under a fixed simulator
environment, on the netlist of run 26. Run 29 rebuilds the LEF, Liberty and
SDC views with their headers from the routed database of run 26, and runs
the changed sign-off checks on that layout. Run 30 is the release 1.1 run,
the whole rebuild by ``make signoff`` with the release bars from a clean
checkout of fd5adaa, whose routed DEF is byte for byte that of run 26.
Run 31 is the same from commit cb5b1de, with the clock fault's text
corrected, and gives the same DEF. Run 32 is the census of release 1.1,
made by the census scripts on the build of run 31. Runs 33 to 37 are the
clock tree, gating and hold work of release 1.2 on working copies after
commit 0d23b90: runs 33 and 36 are trial trees (the tree stage alone, one
setting changed at a time), and runs 34, 35 and 37 whole layouts
(r23_clock_tree_1_2.rst). Run 38 is the rate and status testbench on the
RTL before and after the egress and status mends, and runs 39 to 41 are
whole layouts of those mends. Run 42 is the whole sign-off run on run 41's
build, run 43 a layout with the ingress pin registers clocked one level
higher and run 44 run 41 with a larger setup margin in the ECO stage, both
trials on run 41's placement. Run 45 is the layout of commit 39e6706,
whose floorplan takes the frozen outline, and run 46 sign-off's timing
and power checks on it, stopped before its clocks and goals checks ended
(r24_rates_and_status.rst). Run 47 is the layout of commit 05a2de5, with
the clock slew mended, and run 48 the whole rebuild by ``make signoff``
from a clean checkout of b4141be, whose routed DEF is byte for byte that of
run 47. Run 49 is the shift check and the cut-chain check on one simulator
thread, on the netlist of run 47, and run 50 a trial of run 47 with tree
wires of 80 um at most (r25_clock_slew_and_views.rst). Run 51 is the rate
testbench with seven new runs on the RTL before and after the record FIFO
and slot reuse mends, with trial changes on copies of the RTL, run 52 the
whole layout of commit 02538df and run 53 its sign-off
(r26_rates_and_layout.rst). Routed slack in this table is the flow's own
extraction; the sign-off runs on runs 15 and 16 are in r09_signoff.rst,
those on runs 18 and 19 in r10_clean_signoff.rst. Routed runs give setup at SS and the
worst hold of any mode at FF; placed runs give the synthesized cell count
and the placed utilization. In runs 3 and 7 the hold column gives the worst
hold slack of any mode, which is shift (a scan input into the head of the
ring chain); func and mbist hold at FF are +0.5 ps or better in run 7.
Run 2's overflow is the placer's routability estimate, runs 3, 7, 11, 14 and
15 have no overflow on real tracks. Cells of routed runs include the
hold-repair delay cells and exclude fillers and taps.

runs/signoff.csv holds the main figures of the last whole sign-off run, as
written by ``signoff run --record`` in run 57; later whole runs are judged
against it within 2%. Release 1.1's figures, from run 26, stay at its
commit, cb5b1de.
