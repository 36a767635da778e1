==============================================
Runs 10, 12 and 13: the merge pop at placement
==============================================

Run 9 missed placed setup at SS by 94.9 ps in func and mbist. Its worst
paths all began at the column's cache and SRAM flags and ran through
``store_sure`` and ``run_go`` into logic that the late merge pop selects::

  Startpoint: u_lane_gen[1].u_lane.u_col_gen[3].u_column.cache_valid1
  Endpoint:   u_lane_gen[1].u_lane.u_col_gen[3].u_column.at_mark
    cache_valid1 QN       fanout 5, 12.0 fF     121.5 ps
    ... run_go            487.3 ps
    XOR chain (push_seq_next compare)           718.4 ps
    -94.859   slack (VIOLATED)

The same start reached the lane FIFO level (-73.2 ps) through the column's
``beat_ready``, the SRAM full flag (-72.6 ps) through the pop, and
``pick_length`` (-60.4 ps) through ``discard``. ``cache_valid1`` and
``read_pending`` also drove the 64-bit cache selects, so the control logic
saw their full load.

The RTL change (commit f489f1d) keeps the function and moves every late
signal to the end of its cone. The at_mark compares are made from registers
for both values of ``run_go``, the SRAM flags and the lane FIFO level are
prepared for both values of the pop, and the record FIFOs compare their
marks in the same way. Copies of ``read_pending`` and ``cache_valid1``
drive the cache selects. The twelve bench runs give the same figures as
before. Run 10 placed this RTL at medium synthesis effort.

Medium effort gave 110,337 cells, over the 110,000 that sign-off fits. High
effort gave 107,679 (run 12), but its placement missed by 62.4 ps on
``pick_length``, whose next value was selected by ``beat_take`` and
``run_go`` through a net of 54 loads. ``pick_length`` now loads through a
clock gate, and its source is chosen by a term without ``store_sure``
(run 13). Run 13's one miss in mbist was a staging collar's fail logic with
a 785 ps slew: placement repaired the design rules under func only, where
``mbist_mode`` holds that logic constant. The placement script now repairs
them again under the mbist constraints, which took the same database to
+9.4 ps in a trial.

=====  =========================  ==========  ============  ============  =========
Run    RTL and synthesis          Cells       func WNS      mbist WNS     func TNS
=====  =========================  ==========  ============  ============  =========
9      b54aa2a, medium            109,711     -94.9 ps      -94.9 ps      -1,562 ps
10     f489f1d without the        110,337     -3.3 ps       -2.5 ps       -5.4 ps
       pick_length gate, medium
12     the same, high             107,679     -62.4 ps      -46.1 ps      -115.3 ps
13     f489f1d, high              107,680     +9.4 ps       -44.7 ps      0
=====  =========================  ==========  ============  ============  =========

The synthesis estimates of these runs (-71.8 to -154.3 ps) did not predict
the placed slack and were not used to judge them.
