====================================
Run 32: census of release 1.1
====================================

Run 32 takes stock of release 1.1 before any change to its clock tree,
clock gating or hold padding. No layout was made. The project's census
scripts were run on the build of run 31 (commit cb5b1de), whose routed
DEF is that of runs 26 and 30, and on its sign-off folder, by
``make census CENSUS_BUILD=BUILD PNR_DIR=BUILD/pnr``:

=============================  ===============================================  ========
Script                         Reads                                            Time
=============================  ===============================================  ========
``scripts/power_census.py``    sign-off power table, workload activity,         34 s
                               final netlist, macro Liberty
``scripts/cell_census.py``     synthesized netlist, DEF of every stage,         33 s
                               ECO change list
``scripts/clock_levels.tcl``   routed database (``5_eco``), both corners        4 min
``scripts/derate_classes.tcl`` routed database, every mode, both corners        3 min
=============================  ===============================================  ========

Each script stops with an error on a missing file, an unparsed line or a
total that does not add up. Each was seen to fail on a bad input: the power
census on a power table with one row removed, the cell census on a DEF cut
before its components and on a renamed delay cell, the derate census on a
missing database, and the clock levels script on a database with no
register below ``clock_root``.

1  Power
========

The power groups below are sign-off's, summed again from its instance
table of the workload at TT. They agree with the report to 0.0001 mW.
Sign-off counts as clock every cell with a clock on an output (4,425
cells: 4,138 buffers and 287 clock gates).

==============  =======  ========  =========  =======  ==========  =======
Group (mW)      Cells    Internal  Switching  Leakage  Added       Total
==============  =======  ========  =========  =======  ==========  =======
Clock           4,425    9.464     7.322      0.293                17.079
Sequential      36,568   17.683    0.736      0.104                18.523
Combinational   99,903   3.323     7.969      0.031                11.323
Macro           38       123.036   0.790      4.898    72.200      200.924
Total           140,934  153.506   16.817     5.326    72.200      247.849
==============  =======  ========  =========  =======  ==========  =======

The clock, sequential and combinational groups together draw 46.925 mW.

The macro group splits as below. The SRAM Liberty charges 1.345 pJ on the
rising and on the falling edge of ``clk``, with a flat table and no
condition on ``ce_in``, so every macro draws 3.23 mW at 1.2 GHz whether it
is accessed or not: 122.7 mW for the 38 macros. Charged only in the cycles
with ``ce_in`` high (20.6% on the workload) the same energy would be
25.3 mW. On top of the Liberty's figure, sign-off adds the macro power of
the requirements (2.0, 1.2 and 2.5 mW a macro, 72.2 mW), which is an
estimate at full activity for IR drop. The Integration notes, section 8,
called the 200.9 mW the macro power of the requirements; it is the Liberty's
128.7 mW plus that estimate, and the notes are corrected.

===================  =====  =========  ==========  =========  =======  =======  =========  =======
Macro (mW)           Count  Clock pin  Other pins  Switching  Leakage  Liberty  Estimate   Total
===================  =====  =========  ==========  =========  =======  =======  =========  =======
``fakeram_256x64``   30     96.879     0.316       0.765      3.867    101.826  60.000     161.826
``fakeram7_128x64``  6      19.376     0.003       0.003      0.773    20.156   7.200      27.356
``fakeram7_64x256``  2      6.459      0.004       0.022      0.258    6.742    5.000      11.742
Total                38     122.713    0.323       0.790      4.898    128.724  72.200     200.924
===================  =====  =========  ==========  =========  =======  =======  =========  =======

The clock network's 17.1 mW lies mostly above the clock gates, in the tree
builder's buffers, as listed below.

==================================  =====  =======
Part of the clock network           Cells  mW
==================================  =====  =======
Trunk, taps, pads, SRAM buffers     95     1.138
Tree buffers above the gates        1,272  12.102
Clock gates                         287    0.222
Tree buffers below the gates        2,771  3.616
==================================  =====  =======

Most wide registers are already gated, and their gates open in 1% to 20%
of the cycles. The groups below are clocked in every cycle while they load
almost nothing on the workload (loads per cycle are Q transitions a bit and
a cycle). The saving is the sequential power of the group times the share
of cycles in which it does not load, plus its share of the leaf clock
power, so it is an upper bound.

=============================================  =====  =====  ==========  =========  ======
Register group                                 Bits   Gated  Seq. power  Loads      Saving
                                                                         per cycle
=============================================  =====  =====  ==========  =========  ======
Column marks (``u_column.mark_seq``)           960    no     1.413       0.0000     2.070
Merge segment value (``u_merge.seg_value``)    768    no     1.252       0.0973     1.733
Egress tags (``u_egress.tag_mem``)             640    no     0.916       0.0005     1.305
Run FIFO marks (``u_run_fifo...mark_seq``)     216    no     0.323       0.0000     0.473
Selection FIFO marks (``u_sel_fifo...mark_seq``) 192  no     0.287       0.0000     0.426
=============================================  =====  =====  ==========  =========  ======

The merge's segment value loads in every cycle that emits a segment, from
the merge's one-cycle pop decision, so a gate enable for it would have to
meet the gate's setup from the merge loop. The other four groups load only
at a batch end or a staging write, from registered control.

2  Cells
========

The final netlist holds 140,934 cells against 107,680 synthesized. The
cells that the flow adds are listed below by kind and by the stage that
added them.

=============================================  =======  ======  ========  =====  ========
Kind                                           Place    Tree    Global    ECO    Total
                                                                route
=============================================  =======  ======  ========  =====  ========
Clock tree buffers (tree builder)                       4,043                    4,043
Trunk, tap, pad and SRAM clock buffers                  95                       95
Delay cells (HB), hold repair                           11,091  4,945     786    16,822
Delay cells (HB) under port and scan names     111      5                        116
Hold buffers that are no delay cells                    284     271       1      556
Setup and design-rule buffers and inverters    7,607    2,598   278              10,483
Scan buffers                                   1,029    11                       1,040
Port buffers                                   733                               733
Remapped logic                                          396     73               469
Scan lockup latch                              1                                 1
Removed buffers, inverters and logic           -578     -455    -71              -1,104
=============================================  =======  ======  ========  =====  ========

The delay cells counted in the targets of release 1.2 are every cell that
hold repair added, the HB cells and the hold buffers: 17,494. The HB cells
alone are 16,938 (run 15 counted 16,552). Each is classed below by the
endpoint that it pads. A cell is followed forward through buffers and
delay cells, and up to 12 logic cells, to the pins that it reaches; a scan
input or an SRAM pin classes it at once, and for any other endpoint the
launching registers or ports are found backward from the chain's input. A
cell reaching more than one class (691 cells) keeps the first in the
table's order.

================  ======  ========  ===========  =====  ======  =====
Class             Tree    Global    ECO          Total  Share   Main
                          route                                 source
================  ======  ========  ===========  =====  ======  =====
Scan input        1,790   608       255          2,653  15.2%   SI pins
SRAM input pin    2,214   280       82           2,576  14.7%   collar
Input port path   1,043   501       27           1,571  9.0%    ingress
Ring              3,614   1,009     40           4,663  26.7%   shift
MBIST only        14      12        5            31     0.2%
Same tap          1,382   1,587     263          3,232  18.5%
Across taps       1,434   1,219     115          2,768  15.8%
Total             11,491  5,216     787          17,494 100%
================  ======  ========  ===========  =====  ======  =====

The ring class is almost all (4,499 cells) on paths from the ring bytes of
``ring_clk`` into the lane shadows (``u_config.bounds`` and
``truth_table``) of ``clk``. ``func`` and ``mbist`` treat these paths as
asynchronous crossings with no hold check. Only ``shift`` times them, with
both clocks in phase, although with ``scan_en`` high no scan flip-flop
captures its D input. The 111 port-named cells of the placement row were
port buffers that hold repair turned into delay cells at the tree.

The clock tree builder's leaf buffers drive 15.2 registers each on average
below the taps and 13.5 below the clock gates, and 2,089 of its buffers
are BUFx16f or BUFx24, which are not in the tree's cell list; the tree
builder chose them to meet its own slew aim at the registers of 33 to
38 ps, about half the limit of 60 ps at TT.

3  Clock insertion
==================

The mean ``clk`` arrival at the 34,653 registers is split by level below.
Each level runs from the output of the cell before it to the output of its
own last cell. The clock gate and the tree below it are averaged over all
registers, 26,279 of which sit behind a gate (34.8 ps of gate and 92.4 ps
of tree below it for those).

======================================  ========  ========
Level (ps)                              SS        FF
======================================  ========  ========
Root line (root and two line cells)     91.1      56.8
Splits (split and two split levels)     118.3     74.5
Taps                                    21.0      13.3
Tap pads                                77.7      42.1
Tree above the gates                    149.5     91.0
Clock gates                             26.4      13.5
Tree below the gates                    70.1      47.2
Wire to the register                    1.0       1.1
Total                                   555.0     339.5
======================================  ========  ========

The tap pads bring the taps to the latest one, ``clk/7`` at 566 ps before
padding against 435 ps for ``clk/0``. The tap trees are 7 to 12 levels
deep. A gate drives up to 305 registers over as much as 305 x 139 um (the
lane egress data), so its own tree is three or four levels deep, and the
tap tree delays every ungated register to match: the tree builder reported
each tap reaching its gates 157 to 344 ps before its last register.

4  Derates
==========

The table below gives, for the worst path of each class, what the 5%
derates (10% on the SRAMs) take from its slack: the path's slack with the
constraints' derates against its slack with derates off, in ``func``
(``mbist`` and ``shift`` agree to 0.3 ps on hold).

================  =============  =========  ==============  =========
Class             Setup at SS    Derates    Hold at FF      Derates
================  =============  =========  ==============  =========
Same tap          +6.1 ps        54.0 ps    +14.0 ps        8.3 ps
Across taps       +12.4 ps       68.9 ps    +16.9 ps        23.6 ps
SRAM input pin    +10.9 ps       77.0 ps    +14.4 ps        6.7 ps
Input port path   +14.0 ps       73.9 ps    +17.9 ps        37.7 ps
Scan input        +89.9 ps       68.8 ps    +9.5 ps         4.1 ps
MBIST only        +86.4 ps       35.7 ps    +13.4 ps        8.3 ps
================  =============  =========  ==============  =========

On setup the derates take 54 to 77 ps of the clock, about 5% of each
register's latency twice less the common path. On hold at FF the common
path gives most of it back within a tap, and across taps it leaves
23.6 ps. Ingress hold pays 37.7 ps: its data starts at the mean arrival,
which is not derated, against a capture clock of 360 ps derated by 5%.
At SS the ingress pays 62.6 ps of hold to the derates.

5  Targets against the census
=============================

The targets of release 1.2 and what the census sets beside them are listed
below.

==========================  ============  ===========  =============================================
Figure                      Release 1.1   Target       Floor and cause
==========================  ============  ===========  =============================================
Clock, sequential and       46.9 mW       42.2 mW      none found
combinational power
Delay cells                 17,494        8,000
Routed cells                140,934       125,000      about 119,300 without any clock tree or delay
                                                       cell (synthesis, repair, scan and port cells
                                                       as in 1.1), so the tree and the delay cells
                                                       together must stay under about 5,700
Mean ``clk`` insertion, SS  555.0 ps      420 ps       about 230 ps of trunk (seven BUFx12f stages
                                                       over 400 um, DR-17) before any tap tree
==========================  ============  ===========  =============================================

Not checked: the classes of section 2 rest on the netlist's structure, not
on the timer, so a cell that reaches several classes is counted under one.
The census used the activity of run 31's sign-off simulation; it was not
simulated again.
