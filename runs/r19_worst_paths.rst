==============================================
Run 26: worst timing paths of release 1.0
==============================================

Release 1.0 of ``rpe_top`` is commit f007901, rebuilt from a clean clone in
run 26. Sign-off timed the routed block in three modes (func, mbist, shift)
at three corners (SS, TT, FF), with an on-chip-variation derate of 0.95 early
and 1.05 late on every cell and net, 0.90 and 1.10 on the SRAM macros, and a
clock uncertainty of 25 ps for setup and 8 ps for hold. This record lists the
worst paths of that timing and explains the hold cells on the worst setup
path. The worst setup slack is +8.0 ps at SS and the worst hold slack
+9.0 ps at FF.

The figures come from sign-off's own endpoint table and path reports. Those
reports hold five paths in each path group, so every path below was also
timed again with OpenSTA from the routed netlist, sign-off's SPEF and
sign-off's effective SDC, and each slack was compared with sign-off's. All
40 agree exactly (largest difference 0.0000 ps, limit 0.1 ps). The tables
were printed by::

  python3 scripts/worst_paths.py build/signoff/rpe --netlist build/pnr/6_final.v \
      --fanout 's0_tdest[2]'

on the sign-off folder and the routed netlist of run 26, at commit bb46676.

It took 5.5 minutes with two OpenSTA runs of four threads side by side,
each about 2.1 GB.

1  Columns
==========

The columns of the path tables are defined below.

===============  ==========================================================================
Column           Meaning
===============  ==========================================================================
Class            Block of the start and of the end without the lane index, with a scan
                 input end and a change of clock named
Cells            Cells between start and end other than hold cells, counting a port's
                 input buffer but not the start register's own clock-to-output arc
Hold cells       Delay cells (HB1xp67 to HB4xp67) on the path, with their delay at the
                 corner as timed
Skew             Capture clock latency minus launch clock latency, derated as timed and
                 before reconvergence credit, from the reference register for a port
CRPR             Clock reconvergence pessimism credited to the path
Derate           Slack lost to the derates (the slack with every derate at 1 minus the
                 slack as signed off)
Share            Derate as a percentage of the path's data arrival time without derates,
                 counted from the launch clock edge
Path from        Sign-off's own path report, or OpenSTA where sign-off's report stops at five
===============  ==========================================================================

The worst slack of every scene, from sign-off's endpoint table, is given
below.

========  ==========  =========  ==========  =========
Scene     Setup (ps)  Hold (ps)  Setup ends  Hold ends
========  ==========  =========  ==========  =========
func/FF   +220.8      +9.3       76809       74913
func/SS   +8.0        +19.5      76809       74913
mbist/FF  +220.8      +9.3       76968       75072
mbist/SS  +8.0        +19.5      76968       75072
shift/FF  +4528.5     +9.0       76744       76742
shift/SS  +4150.7     +19.5      76744       76742
========  ==========  =========  ==========  =========

2  Setup at SS
==============

The ten worst setup endpoints in func are listed below. Six of them are the
credit registers of the ingress, reached from ``s0_tdest[2]``. The next class
is the merge to predicate range compare, a chain of 18 cells (16 of them
OA332x1) with no hold cell, and then the column write data into the SRAM
macros.

===============================  ========================================================================  =======================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
Class                            Start                                                                     End                                                                      Slack (ps)  Cells  Hold cells (ps)  Skew (ps)  CRPR (ps)  Derate (ps)  Share (%)  Path from
===============================  ========================================================================  =======================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[2]$_SDFF_PP1_/D``                                    +8.0        8      2 (96.8)         -64.9      0.0        75.9         5.9        sign-off
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[1]$_SDFF_PP0_/D``                                    +10.2       7      3 (130.8)        -64.7      0.0        75.8         5.9        sign-off
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[14]$_SDFF_PP1_/D``                                   +14.5       8      2 (96.8)         -64.7      0.0        75.6         5.9        sign-off
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[12]$_SDFF_PP1_/D``                                   +14.8       7      3 (133.8)        -64.7      0.0        75.3         5.9        sign-off
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[0]$_SDFF_PP1_/D``                                    +20.2       7      3 (134.0)        -64.8      0.0        75.1         6.0        OpenSTA
s0_tdest port to ingress         ``s0_tdest[2]``                                                           ``u_ingress.credits[13]$_SDFF_PP0_/D``                                   +20.6       6      3 (143.2)        -64.7      0.0        75.0         6.0        OpenSTA
lane merge to lane predicate     ``u_lane_gen[0].u_lane.u_merge.seg_value[98]$_DFF_P_/QN``                 ``u_lane_gen[0].u_lane.u_predicate.mid_in_range[3]$_DFF_P_/D``           +18.5       18     0                -85.3      28.8       68.6         5.5        sign-off
lane column to lane column.sram  ``u_lane_gen[3].u_lane.u_col_gen[3].u_column.pick_length[2]$_DFF_P_/QN``  ``u_lane_gen[3].u_lane.u_col_gen[3].u_column.u_sram.u_macro/wd_in[24]``  +19.1       17     1 (52.6)         -65.4      55.3       52.4         4.1        OpenSTA
lane column to lane column.sram  ``u_lane_gen[3].u_lane.u_col_gen[2].u_column.row_last[1]$_SDFF_PP1_/QN``  ``u_lane_gen[3].u_lane.u_col_gen[2].u_column.u_sram.u_macro/wd_in[21]``  +19.7       14     2 (101.5)        -67.0      29.3       69.6         5.5        OpenSTA
lane column to lane column.sram  ``u_lane_gen[4].u_lane.u_col_gen[1].u_column.pick_length[0]$_DFF_P_/QN``  ``u_lane_gen[4].u_lane.u_col_gen[1].u_column.u_sram.u_macro/wd_in[30]``  +20.0       17     2 (110.5)        -62.1      63.1       48.2         3.8        OpenSTA
===============================  ========================================================================  =======================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========

The mbist list is the same at the top. The column to SRAM write data paths
drop out, since the collars give the SRAM inputs to the BIST engines in this
mode, and ``s1_tdest[3]`` enters with the same pattern as ``s0_tdest[2]``.

============================  ========================================================================  ====================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
Class                         Start                                                                     End                                                                   Slack (ps)  Cells  Hold cells (ps)  Skew (ps)  CRPR (ps)  Derate (ps)  Share (%)  Path from
============================  ========================================================================  ====================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[2]$_SDFF_PP1_/D``                                 +8.0        8      2 (96.8)         -64.9      0.0        75.9         5.9        sign-off
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[1]$_SDFF_PP0_/D``                                 +10.2       7      3 (130.8)        -64.7      0.0        75.8         5.9        sign-off
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[14]$_SDFF_PP1_/D``                                +14.5       8      2 (96.8)         -64.7      0.0        75.6         5.9        sign-off
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[12]$_SDFF_PP1_/D``                                +14.8       7      3 (133.8)        -64.7      0.0        75.3         5.9        sign-off
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[0]$_SDFF_PP1_/D``                                 +20.2       7      3 (134.0)        -64.8      0.0        75.1         6.0        OpenSTA
s0_tdest port to ingress      ``s0_tdest[2]``                                                           ``u_ingress.credits[13]$_SDFF_PP0_/D``                                +20.6       6      3 (143.2)        -64.7      0.0        75.0         6.0        OpenSTA
lane merge to lane predicate  ``u_lane_gen[0].u_lane.u_merge.seg_value[98]$_DFF_P_/QN``                 ``u_lane_gen[0].u_lane.u_predicate.mid_in_range[3]$_DFF_P_/D``        +18.5       18     0                -85.3      28.8       68.6         5.5        sign-off
lane column to lane column    ``u_lane_gen[4].u_lane.u_col_gen[0].u_column.pick_length[0]$_DFF_P_/QN``  ``u_lane_gen[4].u_lane.u_col_gen[0].u_column.at_limit$_SDFF_PP0_/D``  +20.7       14     0                -87.6      63.1       47.7         3.7        OpenSTA
lane column to lane column    ``u_lane_gen[2].u_lane.u_col_gen[2].u_column.row_last[1]$_SDFF_PP1_/QN``  ``u_lane_gen[2].u_lane.u_col_gen[2].u_column.cache0[29]$_DFF_P_/D``   +20.8       16     0                -82.4      52.5       53.5         4.2        OpenSTA
s1_tdest port to ingress      ``s1_tdest[3]``                                                           ``u_ingress.credits[3]$_SDFF_PP1_/D``                                 +22.4       7      2 (81.9)         -65.1      0.0        74.9         6.0        OpenSTA
============================  ========================================================================  ====================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========

On the worst path the derates cost 75.9 ps: 29.0 ps on the launch clock to
the reference register, 28.7 ps on the capture clock and 18.3 ps on the data
path. The skew of -64.9 ps is -7.2 ps without derates. Note that the port
paths get no reconvergence credit, so the derate on the clock trunk that the
reference register shares with the credit registers (``clk`` to
``clock_split``, 143.1 ps late and 125.3 ps early) stays in their slack,
17.8 ps at SS.

3  Hold at FF and SS
====================

Every one of the twenty worst hold endpoints in func is a scan input, fed
from the scan output of the previous flip-flop of its chain through no cell
or one hold cell. Their skew (+43 to +54 ps at FF) is mostly returned by the
reconvergence credit (37 to 46 ps), since both registers hang on nearby
leaves. The ten worst at FF are listed below.

============================================  ========================================================================  ========================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
Class                                         Start                                                                     End                                                                       Slack (ps)  Cells  Hold cells (ps)  Skew (ps)  CRPR (ps)  Derate (ps)  Share (%)  Path from
============================================  ========================================================================  ========================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
lane fifo to lane fifo, scan input            ``u_lane_gen[4].u_lane.u_fifo.g_entry[2].word[6]$_DFF_P_/QN``             ``u_lane_gen[4].u_lane.u_fifo.g_entry[2].word[17]$_DFF_P_/SI``            +9.3        0      0                +54.3      46.0       4.6          1.2        sign-off
lane column to lane column, scan input        ``u_lane_gen[5].u_lane.u_col_gen[1].u_column.stage_run[95]$_DFF_P_/QN``   ``u_lane_gen[5].u_lane.u_col_gen[1].u_column.stage_run[47]$_DFF_P_/SI``   +9.3        0      0                +53.4      45.9       4.1          1.1        sign-off
lane column to lane column, scan input        ``u_lane_gen[3].u_lane.u_col_gen[0].u_column.stage_run[168]$_DFF_P_/QN``  ``u_lane_gen[3].u_lane.u_col_gen[0].u_column.stage_run[216]$_DFF_P_/SI``  +10.2       0      0                +48.0      42.8       5.3          1.4        sign-off
lane column to lane column, scan input        ``u_lane_gen[5].u_lane.u_col_gen[1].u_column.pick[4]$_SDFFE_PP0P_/QN``    ``u_lane_gen[5].u_lane.u_col_gen[1].u_column.pick_length[8]$_DFF_P_/SI``  +10.6       0      0                +48.9      40.0       6.9          1.9        OpenSTA
ring to ring, scan input                      ``u_ring.g_section[3].bytes[265]$_SDFF_PP0_/QN``                          ``u_ring.g_section[3].bytes[264]$_SDFF_PP0_/SI``                          +9.6        0      0                +44.7      39.0       4.7          1.3        sign-off
ring to ring, scan input                      ``u_ring.g_section[4].bytes[173]$_SDFF_PP0_/QN``                          ``u_ring.g_section[4].bytes[166]$_SDFF_PP0_/SI``                          +10.0       0      0                +43.3      37.5       5.4          1.5        sign-off
ring to ring, scan input                      ``u_ring.g_section[3].bytes[222]$_SDFF_PP0_/QN``                          ``u_ring.g_section[3].bytes[254]$_SDFF_PP0_/SI``                          +10.1       0      0                +44.5      39.0       4.5          1.3        sign-off
ring to ring, scan input                      ``u_ring.g_section[3].bytes[153]$_SDFF_PP0_/QN``                          ``u_ring.g_section[3].bytes[155]$_SDFF_PP0_/SI``                          +10.6       0      0                +43.5      39.0       4.5          1.2        sign-off
lane predicate to lane predicate, scan input  ``u_lane_gen[5].u_lane.u_predicate.mid_end[7]$_DFF_P_/QN``                ``u_lane_gen[5].u_lane.u_predicate.mid_end[8]$_DFF_P_/SI``                +10.0       0      0                +46.4      39.3       6.6          1.8        sign-off
egress to egress, scan input                  ``u_egress.tag_mem[20][2]$_DFFE_PP_/QN``                                  ``u_egress.tag_mem[15][0]$_DFFE_PP_/SI``                                  +10.6       0      0                +45.7      38.3       5.6          1.5        sign-off
============================================  ========================================================================  ========================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========

At SS the scan links of the lane egress lead, as listed below.

======================================  =============================================================================  =============================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
Class                                   Start                                                                          End                                                                            Slack (ps)  Cells  Hold cells (ps)  Skew (ps)  CRPR (ps)  Derate (ps)  Share (%)  Path from
======================================  =============================================================================  =============================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========
lane egress to lane egress, scan input  ``u_lane_gen[2].u_lane.u_egress.hop_data[212]$_DFF_P_/QN``                     ``u_lane_gen[2].u_lane.u_egress.g_bank[1].g_record[3].record[20]$_DFF_P_/SI``  +19.5       0      0                +82.7      42.6       28.2         4.5        sign-off
lane egress to lane egress, scan input  ``u_lane_gen[2].u_lane.u_egress.g_bank[2].g_record[0].record[30]$_DFF_P_/QN``  ``u_lane_gen[2].u_lane.u_egress.g_bank[1].g_record[1].record[24]$_DFF_P_/SI``  +19.9       0      0                +77.9      47.8       24.5         4.0        sign-off
lane egress to lane egress, scan input  ``u_lane_gen[2].u_lane.u_egress.hop_data[154]$_DFF_P_/QN``                     ``u_lane_gen[2].u_lane.u_egress.g_bank[0].g_record[0].record[26]$_DFF_P_/SI``  +20.0       0      0                +84.0      42.6       28.4         4.5        sign-off
lane egress to lane egress, scan input  ``u_lane_gen[4].u_lane.u_egress.hop_data[69]$_DFF_P_/QN``                      ``u_lane_gen[3].u_lane.u_egress.g_bank[0].g_record[0].record[22]$_DFF_P_/SI``  +25.0       0      1 (34.6)         +77.7      24.7       43.1         6.5        sign-off
lane egress to lane egress, scan input  ``u_lane_gen[2].u_lane.u_egress.g_bank[2].g_record[2].record[15]$_DFF_P_/QN``  ``u_lane_gen[2].u_lane.u_egress.g_bank[0].g_record[3].record[14]$_DFF_P_/SI``  +28.7       0      0                +76.2      47.8       25.1         4.0        OpenSTA
lane egress to lane merge, scan input   ``u_lane_gen[5].u_lane.u_egress.hop_data[127]$_SDFF_PP0_/QN``                  ``u_lane_gen[1].u_lane.u_merge.seg_value[37]$_DFF_P_/SI``                      +24.2       0      0                +74.3      17.8       48.6         7.4        sign-off
lane egress to lane fifo, scan input    ``u_lane_gen[4].u_lane.u_egress.hop_data[67]$_DFF_P_/QN``                      ``u_lane_gen[4].u_lane.u_fifo.g_entry[2].word[205]$_DFF_P_/SI``                +25.8       0      0                +100.2     24.7       43.6         6.6        OpenSTA
lane column to lane column, scan input  ``u_lane_gen[1].u_lane.u_col_gen[3].u_column.cache1[44]$_DFF_P_/QN``           ``u_lane_gen[1].u_lane.u_col_gen[3].u_column.mark_count[2]$_SDFF_PP0_/SI``     +28.4       0      0                +82.2      64.1       14.1         2.3        OpenSTA
lane fifo to lane egress, scan input    ``u_lane_gen[2].u_lane.u_fifo.g_entry[4].word[111]$_DFF_P_/QN``                ``u_lane_gen[2].u_lane.u_egress.g_bank[1].g_record[1].record[5]$_DFF_P_/SI``   +28.5       0      0                +78.5      52.5       21.6         3.5        OpenSTA
lane fifo to lane config, scan input    ``u_lane_gen[2].u_lane.u_fifo.g_entry[2].word[136]$_DFF_P_/QN``                ``u_lane_gen[2].u_lane.u_config.truth_table[5]$_DFF_P_/SI``                    +28.8       0      0                +80.1      52.5       21.9         3.5        OpenSTA
======================================  =============================================================================  =============================================================================  ==========  =====  ===============  =========  =========  ===========  =========  =========

The hold of mbist and shift was compared with func endpoint by endpoint, as
listed below. "Own ends" are endpoints that func does not time for hold.

========  ==========  =========  ==========  ===================================================================  ==========  ============  ========
Scene     Worst (ps)  func (ps)  Ends worse  Worst of those                                                       Slack (ps)  In func (ps)  Own ends
========  ==========  =========  ==========  ===================================================================  ==========  ============  ========
mbist/FF  +9.3        +9.3       560         ``u_lane_gen[2].u_lane.u_sel_fifo.u_sram.u_macro/addr_in[3]``        +10.4       +17.5         174
shift/FF  +9.0        +9.3       63          ``u_ring.status_bytes[36]$_SDFF_PP0_/D``                             +44.8       +73.6         1829
mbist/SS  +19.5       +19.5      650         ``u_lane_gen[3].u_lane.u_col_gen[1].u_column.u_sram.u_macro/ce_in``  +81.5       +165.5        174
shift/SS  +19.5       +19.5      64          ``u_ring.status_bytes[36]$_SDFF_PP0_/D``                             +80.7       +162.8        1829
========  ==========  =========  ==========  ===================================================================  ==========  ============  ========

Shift is worse than func at FF, by 0.3 ps: its worst hold is +9.0 ps on the
ring to lane configuration crossings
(``u_ring.g_section[5].bytes[59]$_SDFF_PP0_`` to
``u_lane_gen[5].u_lane.u_config.bounds[59]$_DFF_P_/D``, one cell and one hold
cell), which only shift times for hold because the tester drives both clocks
in phase. Mbist has worse hold than func on 560 endpoints at FF, 544 of
them SRAM data, address and control pins behind the collars, but none below
func's worst (+10.4 ps against +9.3 ps). At SS neither mode is worse than
func's +19.5 ps.

4  Hold cells on the worst setup path
=====================================

4.1  The path
-------------

``s0_tdest[2]`` enters on M5 at x = 429.2 um of the south edge. Its credit
registers lie at x = 248 to 256 um, 175 um to the west, beside the lane
decode and the credit adder. The worst path, as sign-off reports it, is
shortened below.

::

     0.3332    0.9423 v input external delay
     0.0063    0.9486 v s0_tdest[2] (in)
     0.0402    0.9888 v hold33488/Y (HB1xp67_ASAP7_75t_R)
     0.0259    1.0147 v input12104/Y (BUFx6f_ASAP7_75t_SL)
     0.0403    1.0550 ^ rebuffer13008/Y (INVx11_ASAP7_75t_L)
     0.0566    1.1116 ^ hold28576/Y (HB1xp67_ASAP7_75t_R)
     0.0110    1.1226 v rebuffer13009/Y (INVx2_ASAP7_75t_SL)
     0.0374    1.1600 v _155071_/Y (OR3x2_ASAP7_75t_SL)
     0.0475    1.2075 ^ _155073_/CON (FAx1_ASAP7_75t_R)
     0.0184    1.2259 v _155074_/Y (INVx1_ASAP7_75t_L)
     0.0616    1.2875 v _155077_/Y (AO332x1_ASAP7_75t_R)
     0.0380    1.3254 v _155078_/Y (OR2x2_ASAP7_75t_R)
               1.3255   data arrival time
     ...
               0.0080   slack (MET)

``hold33488`` sits on the port net itself, beside the input buffer 19 um
from the pin, and is on the path to every one of the port's 21 registers.
``hold28576`` drives ``rebuffer13009``, which feeds the credit logic of lanes
0, 2 and 4 (``credits[0]`` to ``[2]``, ``[6]`` to ``[8]`` and ``[12]`` to
``[14]``) and the branches to ``dest_q[2]`` and ``s_tready``. Together they
add 96.8 ps at SS (40.2 and 56.6 ps, derated).

4.2  Why a port path needs hold cells
-------------------------------------

The data mover inputs have a minimum input delay of 0 against the register
whose clock arrival is nearest the mean (Integration notes, section 3). At
FF that reference is ``u_lane_gen[3].u_lane.u_run_fifo.u_control.mark_seq[0][7]``,
reached at 344.8 ps without derates and 327.6 ps early. The ingress
registers are reached at 365.0 to 366.2 ps, and 383.3 to 384.5 ps late. A
port path therefore starts 21 ps ahead of its capture clock without
derates and 56.5 ps ahead with them, with no reconvergence credit, and must
also cover the 8 ps hold uncertainty, about 60 ps in all. The input buffer
and the inverter behind it give 34 ps at FF, so a register captured close
behind them needs padding, and sign-off's closest ingress hold is +18.3 ps
(``s1_tdata[198]`` to ``u_ingress.data_q[438]$_DFF_P_/D``).

4.3  Where the two cells came from
----------------------------------

``hold28576`` was inserted by the hold repair on the global routes. Its
estimate showed 15 ingress endpoints failing hold, the worst
``u_ingress.dest_q[9]$_DFF_P_/D`` at -39.3 ps. ``hold33488`` was inserted by
the hold repair of the ECO on the routed database. That repair found no
failing endpoint (worst +4.9 ps, ``u_ingress.data_q[15]$_DFF_P_/D``), but the
router pads endpoints that meet hold by a small margin, and it added 787
hold cells for 726 of them. In both steps hold repair runs with a hold margin
only (0 ps on the global routes, 3 ps at the ECO), so it keeps the setup
slack of the paths it pads at zero or above and no higher. A buffer at the
driver of a shared net fixes every short branch behind it at once, and the
credit adder paths behind the same net then carry it, which left the flow's
own setup at +6.1 ps and sign-off's at +8.0 ps.

Sign-off no longer needs them at FF. The table below gives every register
that ``s0_tdest[2]`` reaches, with its worst setup at SS and hold at FF from
the port and the hold cells on each path.

======================================  ==========  =================================================  =========  ==============  ============  =================================================
End                                     Setup (ps)  Hold cells, setup path                             Hold (ps)  Reference (ps)  Capture (ps)  Hold cells, hold path
======================================  ==========  =================================================  =========  ==============  ============  =================================================
``u_ingress.credits[16]$_SDFF_PP0_/D``  +90.2       hold33488                                          +45.3      327.6           384.4         hold33488
``u_ingress.credits[10]$_SDFF_PP0_/D``  +106.5      hold33488                                          +46.7      327.6           384.3         hold33488
``u_ingress.credits[9]$_SDFF_PP1_/D``   +69.3       hold33488 hold28571                                +52.5      327.6           384.3         hold33488 hold28571
``u_ingress.credits[6]$_SDFF_PP1_/D``   +60.1       hold33488 hold28576                                +55.8      327.6           383.8         hold33488 hold28576
``u_ingress.credits[17]$_SDFF_PP1_/D``  +86.8       hold33488                                          +57.3      327.6           384.5         hold33488
``u_ingress.credits[5]$_SDFF_PP1_/D``   +84.7       hold33488                                          +59.2      327.6           384.4         hold33488
``u_ingress.s_tready[0]$_SDFF_PP0_/D``  +46.7       hold33488 hold28576 hold33765                      +62.0      327.6           384.5         hold33488 hold33765
``u_ingress.credits[4]$_SDFF_PP0_/D``   +81.9       hold33488 hold33764                                +62.7      327.6           384.2         hold33488 hold33764
``u_ingress.s_tready[1]$_SDFF_PP0_/D``  +45.4       hold33488 hold28576 hold33765                      +63.2      327.6           383.7         hold33488 hold33765
``u_ingress.credits[11]$_SDFF_PP1_/D``  +73.1       hold33488                                          +63.8      327.6           384.3         hold33488
``u_ingress.credits[0]$_SDFF_PP1_/D``   +20.2       hold33488 hold28576 hold29221                      +67.9      327.6           384.2         hold33488 hold28576 hold29221
``u_ingress.credits[15]$_SDFF_PP1_/D``  +55.8       hold33488 hold28470 hold30268                      +68.5      327.6           384.4         hold33488 hold28470 hold30268
``u_ingress.credits[12]$_SDFF_PP1_/D``  +14.8       hold33488 hold28576 hold29249                      +68.9      327.6           384.4         hold33488 hold28576 hold29249
``u_ingress.credits[7]$_SDFF_PP0_/D``   +22.5       hold33488 hold28576                                +71.1      327.6           384.2         hold33488 hold28576
``u_ingress.credits[14]$_SDFF_PP1_/D``  +14.5       hold33488 hold28576                                +73.6      327.6           384.3         hold33488 hold28576
``u_ingress.credits[3]$_SDFF_PP1_/D``   +42.5       hold33488 hold28919 hold30314                      +74.4      327.6           383.7         hold33488 hold28919 hold30314
``u_ingress.credits[2]$_SDFF_PP1_/D``   +8.0        hold33488 hold28576                                +75.5      327.6           384.1         hold33488 hold28576
``u_ingress.credits[1]$_SDFF_PP0_/D``   +10.2       hold33488 hold28576 hold33757                      +78.0      327.6           384.3         hold33488 hold28576 hold33757
``u_ingress.credits[8]$_SDFF_PP1_/D``   +26.6       hold33488 hold28576                                +78.7      327.6           384.2         hold33488 hold28576
``u_ingress.credits[13]$_SDFF_PP0_/D``  +20.6       hold33488 hold28576 hold33763                      +80.1      327.6           384.4         hold33488 hold28576 hold33763
``u_ingress.dest_q[2]$_DFF_P_/D``       +43.1       hold33488 hold28576 hold32531 hold30074 hold32616  +87.1      327.6           383.3         hold33488 hold28576 hold32531 hold30074 hold32616
======================================  ==========  =================================================  =========  ==============  ============  =================================================

At FF the two cells give 16.2 and 29.2 ps. Without them, to first order, the
closest of the 21 registers would still meet hold by +10.4 ps
(``u_ingress.credits[6]``), and ``dest_q[2]`` keeps three hold cells of its
own.

4.4  What would be tried first
------------------------------

The steps below are listed in the order they would be tried if setup margin
were needed on this class.

#. Take the hold cells off the setup-critical branch. An ECO on the routed
   database removes ``hold33488`` and ``hold28576`` and runs hold repair
   again with a setup margin (``repair_timing -hold -setup_margin``), so
   that any padding goes onto the hold-critical branches near their loads.
   To first order ``credits[2]`` gains the 96.8 ps, and the port's worst
   register becomes ``credits[3]`` at about +81.7 ps. The block's setup
   would then be set by the merge to predicate path at +18.5 ps, a gain of
   10.5 ps, and ``s1_tdest[3]`` at +22.4 ps (mbist) would need the same
   treatment.
#. Move the port's minimum budget reference. The ingress registers sit
   21 ps (nominal) behind the mean-arrival reference at FF, and the ingress
   port paths pay for it in hold cells. A reference on the ingress leaf, or
   a non-zero minimum input delay, would remove most of that padding, but it
   changes the interface budgets and must be agreed with the tile.
#. Change the clock latency or the place of the credit registers. A later
   clock at the credit registers adds setup to the port paths one for one
   and takes the same from their FF hold (+45.3 ps to spare with the cells,
   +10.4 ps without). The registers' own scan links would gain hold
   (``credits[16]`` to ``data_q[332]`` SI at +15.6 ps at FF). Moving the
   credit logic east, nearer the pins, would shorten the 175 um wire but
   lengthen the credit return from the lanes.

5  Not checked
==============

* The derate column times each path again with every derate at 1 between
  the same start and end. Without derates the worst path between them can
  take another route, which was not compared.
* The gains of section 4.4 subtract the hold cells' delays from the timed
  paths. The ECO itself was not made, and the changed loads and slews were
  not timed.
* The flow's own timing at the ECO (its extraction, and a reference register
  chosen for both corners at once) was not run again, so which endpoint made
  the router pad ``s0_tdest[2]`` is not known.
* Only func and mbist setup at SS and func hold at FF and SS were timed
  again. TT and the setup at FF were read from sign-off's table alone.
