=======================================================
Integration notes: run-length predicate evaluator
=======================================================

1  Block
========

The run-length predicate evaluator (``rpe_top``) is a flat hard block on
ASAP7 that is placed beside the tile's data mover. It takes run-length
encoded columns on two 256-bit AXI4-Stream inputs and returns output runs
and selection ranges on one 256-bit AXI4-Stream output. The core clock
``clk`` runs at 1.2 GHz (833 ps) and the configuration ring clock
``ring_clk`` at 10 ns. The block contains six lanes, 38 SRAM macros with
memory BIST, and 16 scan chains. Its outline is given below (Specification,
section 13).

======================  ========================================================
Quantity                Value
======================  ========================================================
Die                     438.48 x 179.28 um
Core                    434.16 x 174.96 um, 2.16 um inside the die on every side
Signal pins             823 on the south edge (M5), 59 on the west edge (M4)
Supply pins             VDD and VSS straps on M7, full core height
Layers used             M1 to M7, with M8 and M9 left to the tile
======================  ========================================================

The block is signed off. Release 1.1 is commit cb5b1de: run 31 rebuilt
everything with ``make signoff`` from a clean checkout of it, with the
release bars, and ended SIGNOFF PASS. Its layout is byte for byte that of
release 1.0 (commit f007901, run 26), and its figures equal those of runs
19 and 22 in every row below, so the notes name run 19 where that run made
them.

2  Abutment with the data mover
===============================

2.1  South edge
---------------

The data mover abuts the south edge, which carries every pin of the three
streams on M5. The floorplan spreads the 823 pins evenly over the core
width, one step of 434.16 um / 823 = 0.528 um each, starting half a step
east of the core's west edge. Each pin is 0.024 um wide and reaches
0.288 um into the die. The pins are listed below from west to east, with
the centre of the first pin of each group measured from the die's west edge.

=====================  ===================================================================  =====  ============
Group                  Pins, west to east                                                   Count  First x (um)
=====================  ===================================================================  =====  ============
Egress data            ``m_tdata[0]`` to ``m_tdata[255]``                                   256    2.4
Egress keep            ``m_tkeep[0]`` to ``m_tkeep[31]``                                    32     137.5
Egress tags            ``m_tdest[0]`` to ``m_tdest[3]``, ``m_tlast``                        5      154.4
Ingress data           ``s0_tdata[0]``, ``s1_tdata[0]``, ``s0_tdata[1]``, ...               512    157.0
                       ``s1_tdata[255]``
Ingress destination    ``s0_tdest[0]``, ``s1_tdest[0]``, ... ``s1_tdest[4]``                10     427.1
Ingress last           ``s0_tlast``, ``s1_tlast``                                           2      432.4
Handshakes             ``m_tvalid``, ``m_tready``, ``s0_tvalid``, ``s0_tready``,            6      433.4
                       ``s1_tvalid``, ``s1_tready``
=====================  ===================================================================  =====  ============

The egress pins lie at the west end over the egress output stage, and the
ingress pins east of them over the pin capture registers (Specification,
section 6.3). The two ingress ports alternate bit by bit, and the data
mover's two output ports must be interleaved in the same way. The last pin,
``s1_tready``, is centred about 436.1 um from the west edge of the die.

2.2  West edge
--------------

The clock, reset, ring and test pins stand on M4 along the west edge, with
the same pin size turned by 90 degrees. They are spread evenly from the
core's south edge up to y = 79.92 um, one halo (2.16 um) below the lower
staging bank, because the bank's M4 blockage would cut off a pin placed
beside it. The step is (79.92 - 2.16) um / 59 = 1.318 um. The pins are
listed below from south to north, with the centre of the first pin of each
group measured from the die's south edge.

=========================================  =====  ============
Pins, south to north                       Count  First y (um)
=========================================  =====  ============
``clk``                                    1      2.8
``rst_n``                                  1      4.1
``ring_clk``                               1      5.5
``ring_rst_n``                             1      6.8
``ring_op[0]``, ``ring_op[1]``             2      8.1
``ring_in[0]`` to ``ring_in[7]``           8      10.7
``ring_out[0]`` to ``ring_out[7]``         8      21.3
``ring_busy``                              1      31.8
``scan_en``                                1      33.1
``scan_in[0]`` to ``scan_in[15]``          16     34.5
``scan_out[0]`` to ``scan_out[15]``        16     55.5
``mbist_mode``                             1      76.6
``mbist_done``                             1      77.9
``mbist_fail``                             1      79.3
=========================================  =====  ============

The north and east edges carry no pins. The abstract view keeps every pin
where the layout has it, and ``make views`` checks the abstract's south pins
against the routed layout in west-to-east order.

3  Port budgets
===============

The constraints time every port against the mean clock arrival at the
block's own registers, not against its clock pin. A budget therefore starts
at the block's clock pin plus the insertion delay of section 4, and the tile
must clock the data mover's registers at that point of its tree to use the
budget in full. Inputs are driven by BUFx4_ASAP7_75t_R and outputs load
5 fF. The external delays given to the data mover and the tile are listed
below. Every minimum delay is 0.

=====================================  ============  ======  ============================  ============================
Ports                                  Clock         Modes   Input delay                   Output delay
=====================================  ============  ======  ============================  ============================
``s0_*``, ``s1_*``, ``m_tready``       ``clk``       all     40% of the period (333.2 ps)
``m_*``, ``s0_tready``, ``s1_tready``  ``clk``       all                                   45% of the period (374.9 ps)
``ring_op``, ``ring_in``               ``ring_clk``  all     5,000 ps
``ring_out``, ``ring_busy``            ``ring_clk``  all                                   5,000 ps
``scan_en``, ``mbist_mode``            ``clk``       all     40% of the period
``mbist_done``, ``mbist_fail``         ``clk``       all                                   45% of the period
``scan_in[0]``                         ``ring_clk``  shift   5,000 ps (50%)
``scan_in[1]`` to ``scan_in[15]``      ``clk``       shift   5,000 ps (50%)
``scan_out``                           ``clk``       shift                                 5,000 ps (50%)
=====================================  ============  ======  ============================  ============================

The figures in parentheses hold at the functional period of 833 ps. In
``shift`` the ``clk`` period is 10 ns, so the data ports keep 40% and 45% of
10 ns. In ``func`` and ``mbist`` the scan ports take 40% in and 45% out,
with ``scan_in[0]`` against ``ring_clk``. ``rst_n`` and ``ring_rst_n`` are
bounded to one period of their own clock from the pin, with clock latency
ignored and no hold check, because each enters a two-flip-flop synchronizer.
Clock uncertainty is 25 ps for setup and 8 ps for hold, with 5% OCV and 10%
on the SRAM macros. What is left inside the block is given in the
Specification, section 9.

The block meets these budgets with the margins below.

=================================  ==================  ===================
Figure                             Value               Run
=================================  ==================  ===================
Setup WNS at SS, func and mbist    +8.0 ps             19, sign-off
Hold WNS at FF, every mode         +9.0 ps             19, sign-off
Hold WNS at SS, every mode         +19.5 ps            19, sign-off
Slew, capacitance, port buffers    no pin over         19, sign-off
=================================  ==================  ===================

4  Clocks
=========

Both clock pins are at the south end of the west edge. The ``clk`` root is
carried on a matched wire to the middle of the south strip (x = 215 um) and
split east and west into branches of equal wire and the same cells
(Specification, section 8). The figures for the tile's clock balancing are
listed below, as the project's own clock check measured them on the routed
block.

===========================================  ==========  ==========  ==========  ==========
Figure                                       SS          FF          Limit       Run
===========================================  ==========  ==========  ==========  ==========
``clk`` insertion delay, mean at registers   555.0 ps    339.5 ps    none        19
``ring_clk`` insertion delay, mean           554.4 ps    326.6 ps    none        19
Port registers from the mean arrival         +13.1 ps    -9.5 ps     30 ps       19
===========================================  ==========  ==========  ==========  ==========

Release 1.2 shortens the ``clk`` tree, so the point of the tile's tree at
which the data mover's registers must be clocked moves earlier. The figures
of its layout (run 56) are listed below beside those of release 1.1. The
port budgets of section 3 are unchanged, because they count from the mean
arrival.

===========================================  ==========  ==========  ==========  ==========
Figure (release 1.2, run 56)                 SS          FF          Limit       Change
===========================================  ==========  ==========  ==========  ==========
``clk`` insertion delay, mean at registers   533.8 ps    325.3 ps    none        -21.2 ps SS
``ring_clk`` insertion delay, mean           522.5 ps    314.0 ps    none        -31.9 ps SS
Port registers from the mean arrival         +20.9 ps    +16.2 ps    30 ps
SRAM clock pins from the mean arrival        -7.3 ps     -4.6 ps     none
===========================================  ==========  ==========  ==========  ==========

The sign-off of run 19 measured a clock skew of 51.9 ps over the whole
``clk`` tree, 17.8 ps between the port registers (limit 41.65 ps), and a
clock slew of 25.3 ps at the registers at TT (limit 60 ps). The Liberty models
of section 9 carry every port arc from its clock pin with the insertion
included, and serve for the ring host's timing. In ``shift`` both clocks
must reach the block's pins in phase at 10 ns.

5  Resets and modes
===================

5.1  Resets
-----------

Both resets are active low and asynchronous at the pins, and each is
synchronized inside for assertion and for release. They are independent and
may be asserted and released in any order or together. Each must be held
low for the minimum below, with its clock running (Interface specification,
section 8).

================  ========================  ==================================================================
Reset             Minimum low               Clears
================  ========================  ==================================================================
``rst_n``         8 ``clk`` cycles          Every beat, run, segment and record, the lane bounds and truth
                                            tables, the configured bit, the sticky errors and the MBIST results
``ring_rst_n``    4 ``ring_clk`` cycles     The ring bytes and any open ring request
================  ========================  ==================================================================

5.2  Start-up
-------------

The block is brought up in the following order.

1. Start ``clk`` and ``ring_clk``, and hold ``scan_en`` and ``mbist_mode``
   low.
2. Assert ``rst_n`` and ``ring_rst_n`` for at least their minimum lengths,
   and release them.
3. Wait until ``ring_busy`` is low. The ring takes its first operation at
   that edge.
4. Shift the configuration into the ring (238 shifts), request an update and
   wait until ``ring_busy`` is low again.
5. ``s0_tready`` and ``s1_tready`` rise once every lane is out of reset, the
   update has set the configured bit and ``mbist_mode`` is low.

A later core reset closes ``s0_tready``, ``s1_tready`` and ``m_tvalid`` at
one ``clk`` edge, no later than the fifth edge after ``rst_n`` falls. An
egress stream cut by the reset is never closed by ``m_tlast``. The receiver
must drop it, and the data mover restarts each lane at the start of a batch.
The ring keeps its bytes through a core reset, and an update with no shift
then reopens the ports with the same configuration.

5.3  Test modes
---------------

The modes are set by the two static test pins as below.

===========  ==============  ========  ============  ==============  ===============================
``scan_en``  ``mbist_mode``  Mode      ``clk``       ``ring_clk``    Use
===========  ==============  ========  ============  ==============  ===============================
0            0               func      833 ps        10 ns           Normal operation
0            1               mbist     833 ps        10 ns           Memory BIST, data ports closed
1            0               shift     10 ns         10 ns, in       Scan shift
                                                     phase
1            1               none                                    Illegal
===========  ==============  ========  ============  ==============  ===============================

``mbist_mode`` must change only while ``rst_n`` is low. MBIST is left by a
core reset during which ``mbist_mode`` is set low, and scan shift is left by
applying both resets, before functional use (Interface specification,
section 9).

6  Test hook-up
===============

The test pins and what the tile connects to them are listed below. The
procedures are given in the MBIST and scan note.

================  ===  =================================  ======================================================
Pin               Dir  Connected to                       Behaviour
================  ===  =================================  ======================================================
``scan_en``       in   Test controller, static            1 in shift only, test enable of every clock gate
``scan_in[k]``    in   Tile scan input k                  Start of chain k
``scan_out[k]``   out  Tile scan output k                 End of chain k, known after reset
``mbist_mode``    in   Test controller, static            Selects MBIST, changed only while ``rst_n`` is low
``mbist_done``    out  Test status                        High when every engine has finished, until the next
                                                          core reset
``mbist_fail``    out  Test status                        OR of the 38 fail bits, valid with ``mbist_done``
================  ===  =================================  ======================================================

Each of the 16 chains holds 2,284 or 2,285 SDFHx1 flip-flops, a balance of
0.04% (run 19), and 2,288 or 2,289 in the layout of the main branch
(run 56). The cell has only an inverting output, and a chain of odd
length therefore returns its data complemented. Chain 0 begins with the ring
flip-flops and reaches its ``clk`` flip-flops through a DLLx1 lockup latch on
``ring_clk`` (``scan_lockup_0``). The latch adds no shift cycle, and no other
chain crosses between the clocks. The shift constraints time the path
through the latch with the two clocks synchronous, and the tester must
therefore drive them in phase. A capture cycle, with ``scan_en`` low, pulses
``clk`` or ``ring_clk`` but never both, because the paths between the two
clocks are asynchronous crossings whose hold no mode times.

MBIST starts at the release of ``rst_n`` while ``mbist_mode`` is high, and
needs no other start pin. March C- over all 38 macros took 2,570 ``clk``
cycles from the release to ``mbist_done`` (run 19), against a limit of
20,000. The fail bit of each macro is held in bits 0 to 37 of the ring's
status snapshot, with ``mbist_done`` repeated in bit 38. The bits must be
read by a ring capture while ``mbist_mode`` is still high, because the core
reset that ends the test clears them (MBIST and scan note, section 2).

7  Supply
=========

The block's supply pins are its vertical M7 straps, which run the full core
height. The tile's grid reaches them from M8 and M9, which the block leaves
free. The block's IR analysis feeds each rail where the tile's M8 straps are
assumed to cross the M7 straps of the same net. The M8 straps are assumed
every 40 um per net, VDD at y = 20, 60, 100 and 140 um and VSS at y = 40,
80, 120 and 160 um from the die's south edge. The north 37.1 um of each VDD
strap and the south 37.8 um of each VSS strap are therefore fed from one end
only.
The straps and feed points are listed below (Specification, section 7).

======  ===========================  ===================  ====================  ===========
Net     M7 straps                    x of straps (um)     Assumed M8 at y (um)  Feed points
======  ===========================  ===================  ====================  ===========
VDD     79, 0.544 um wide, 5.504 um  6.288 to 435.600     20, 60, 100, 140      316
        apart
VSS     79, 0.544 um wide, 5.504 um  3.536 to 432.848     40, 80, 120, 160      316
        apart
======  ===========================  ===================  ====================  ===========

The tile's M8 straps must cross the block at these heights, or more often,
for the block's figures to hold. The drop budget of 3% per rail (21 mV at
0.7 V) is the block's own share, from the feed points down to the cells.
The tile's drop down to its M8 straps is the tile's share and comes on top.
The static drop is given below.

======  ==============  ==================  =============
Rail    Budget          Measured            Run
======  ==============  ==================  =============
VDD     3% (21 mV)      1.54% (10.8 mV)     19, sign-off
VSS     3% (21 mV)      1.17% (8.2 mV)      19, sign-off
======  ==============  ==================  =============

On the layout of the main branch the drop is 1.46% (10.2 mV) on VDD and
1.22% (8.5 mV) on VSS (run 57, sign-off).

The drop is an estimate, for the reason given in section 8.

8  Power
========

The power was computed at TT from the activity of the testbench's workload
run, as given below for release 1.1 and for the layout of the main branch.

=================================  ===========  ===========  =============
Figure                             Release 1.1  Main branch  Run
=================================  ===========  ===========  =============
Power on the workload, TT          247.8 mW     242.9 mW     19, 57
SRAM macros within it              200.9 mW     200.7 mW     19, 57
Clock, sequential, combinational   46.9 mW      42.3 mW      32, 57
=================================  ===========  ===========  =============

The figure is an estimate, because the SRAMs have typical views only. The
SRAM figure is the sum of two parts. The SRAM Liberty gives 128.7 mW, of
which 122.7 mW is a clock-pin energy of 1.345 pJ charged on both edges of
every cycle, whether the macro is selected or not. Sign-off adds to it the
macro power of the requirements (2.0, 1.2 and 2.5 mW a macro, 72.2 mW in
all), an estimate at full activity that also serves the IR-drop analysis
(run 32).

9  Hand-off views
=================

``make views`` writes the views from the routed database of ``make flow``
into build/views/. In run 31, ``make signoff`` rebuilt and checked them from
an empty build folder in 568 s. A single view is rebuilt by its own target
(``make lef``, ``make liberty``, ``make spef``, ``make netlist``,
``make sdc`` or ``make views-gds``). The views are listed below.

==========================  ========  ===========  ==============================================
File                        Size      Kept         Content
==========================  ========  ===========  ==============================================
``rpe_top.gds``             230 MB    built only   Layout with fill, each SRAM an empty cell at its
                                                   place
``rpe_top.v``               20 MB     built only   Routed netlist with the scan chains and the
                                                   lockup latch, without fill and tap cells
``rpe_top.lef``             141 kB    views/       Abstract, pins as placed, every layer that the
                                                   block uses blocked whole
``rpe_top_MODE.sdc``        437 kB    views/       Constraints of one mode, read on the routed
                                                   block and written back with the port references
                                                   resolved, in ps
``rpe_top_CORNER.lib``      2.4 MB    views/       Timing model of one corner in ``func`` mode
``rpe_top_CORNER.spef``     209 MB    built only   Parasitics of one corner
==========================  ========  ===========  ==============================================

MODE is ``func``, ``mbist`` or ``shift``, and CORNER is ``slow`` (SS),
``typical`` (TT) or ``fast`` (FF).

The LEF, the Liberty models and the SDC files are committed in views/, so
that integration can take them from the repository. The GDS, the netlist and
the SPEF files are too large to commit and must be rebuilt by ``make views``.
Each committed view begins with a line that names ``make views`` and the
commit of the layout, which is the last commit that changed a source read by
the layout stages. The views hold no date, and two rebuilds from the routed
database of release 1.0 gave the same bytes. The committed views were written
from that database and name commit 7e907ce, because no later commit up to
release 1.0 changed a layout source. The sign-off check ``rebuilt`` compares
each committed view with the one just built. After a committed change of the
layout, ``make views-update`` rebuilds and checks the views and copies them
into views/, where they are committed on their own. The committed views are
those of release 1.2's layout, layout commit 38c054c (run 56). Their Liberty
models are within 1.7 ps of flat timing in ``func`` at SS, 1.5 ps at TT and
0.9 ps at FF. Release 1.1's views are kept at its commit, cb5b1de.

``make views`` also checks each view against the routed flow and stops on a
failure. The SDC of each mode is read back with the netlist and SPEF views
at SS and FF and must give the flow's worst setup and hold within 0.1 ps.
The Liberty models are compared with the flat port timing at every corner
and mode, in a table written beside them. The LEF must have the die's size
and every pin in the order of section 2. The netlist is copied only after
its equivalence with the RTL is proved with ``scan_en`` held at 0, and the
GDS must equal the signed-off stream.

Three points need care. The SRAMs have no layout of their own and are
empty cells in the GDS, which the SRAM layouts must fill in the tile. The
design's M4 wires end 40 nm from the SRAMs' M4 supply stripes, which the
SRAM layouts must allow for.
The platform's extraction rules hold a single model, so the three SPEF files
are extracted alike. The Liberty models cover ``func`` only, and ``mbist``
and ``shift`` are timed from the netlist, the SPEF and the SDC of the mode.

10  Open items
==============

The release 1.1 run (run 31) ended SIGNOFF PASS with the release bars,
with no item open. The items open on release 1.2 stand in signoff/pending
and in the README: the routed cells and insertion targets, the power goal
of the clock, sequential and combinational groups, the segment rate under a
random choice of lane, and the egress rate where busy lanes produce records
at unequal rates (Interface specification, section 6). Release 1.0
(run 26) had one open item, the merge rate, which read 0.999 segments per
lane cycle because its window ended at another point of the ports' pattern
than it began. The testbench now measures the rate between two closings of
the ports with equal stores and gives 1.000000 (runs 27 and 31).

Power, IR drop and the slack of paths through an SRAM rest on the
typical-only SRAM views and the macro powers of the requirements, so they
are estimates.
