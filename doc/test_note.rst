===========================================================
MBIST and scan: integration note for rpe_top
===========================================================

1  Test access
==============

The evaluator (``rpe_top``) tests its 38 SRAM macros with seven March C-
engines and reaches its flip-flops through 16 scan chains. Both are driven
from the test pins on the west edge, listed below.

==============  ===  =====  ========  ===============================================
Port            Dir  Width  Clock     Use
==============  ===  =====  ========  ===============================================
``mbist_mode``  in   1      static    Selects memory BIST, changed only while ``rst_n`` is low
``mbist_done``  out  1      ``clk``   Every engine has finished, held until the next core reset
``mbist_fail``  out  1      ``clk``   OR of the 38 fail bits, valid while ``mbist_done`` is high
``scan_en``     in   1      static    Scan shift enable
``scan_in``     in   16     shift     Chain k starts at ``scan_in[k]``
``scan_out``    out  16     shift     Chain k ends at ``scan_out[k]``
==============  ===  =====  ========  ===============================================

With both ``scan_en`` and ``mbist_mode`` low the block is in functional
mode. ``mbist_mode`` alone selects MBIST, with ``clk`` at 833 ps, and
``scan_en`` alone selects scan shift, with both clocks at 10 ns. Both high
together is illegal (Interface specification, section 9.1).

2  Memory BIST
==============

2.1  Running the test
---------------------

The test runs at the functional clock as follows (Interface specification,
section 9.2).

1. Assert ``rst_n``, hold ``scan_en`` low and set ``mbist_mode`` high.
2. Release ``rst_n``. Each engine starts in the first cycle after its own
   reset ends.
3. Wait for ``mbist_done``. It rose 2,570 cycles after the release in the
   testbench run ``mbist``, against a limit of 20,000.
4. Read ``mbist_fail``. To find the failing macro, issue a ring capture
   while ``mbist_mode`` is still high and shift out the status bytes.
5. Assert ``rst_n``, set ``mbist_mode`` low and release ``rst_n``.

The core reset of step 5 clears the fail bits, so they must be captured
before it. While ``mbist_mode`` is high the data ports stay closed and the
ring works as usual. In functional mode ``mbist_done`` and ``mbist_fail``
are 0.

2.2  Engines and fail bits
--------------------------

The engines run March C- with a solid background, one operation per cycle:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). That is
2,560 operations on the 256-deep macros, which set the test length. The
engines and the status bits that hold their fail bits are listed below.
Status byte k holds bits 8k+7 to 8k and appears on ``ring_out`` after 237 - k
shifts that follow the capture (Interface specification, sections 7.3 and
7.5).

==================  =======  ==========================================================  ==============
Engine              Address  Macros                                                      Status bits
==================  =======  ==========================================================  ==============
Lane L, L = 0 to 5  8 bits   Column storage c = 0 to 3 (256 x 64), output-run FIFO       6L + c, 6L + 4,
                             (256 x 64), selection queue (128 x 64)                      6L + 5
Egress              6 bits   Staging banks 0 and 1 (64 x 256)                            36, 37
==================  =======  ==========================================================  ==============

Bit 38 of the status repeats ``mbist_done``. The selection queue follows its
lane's 256-address sequence. Its wrapper masks the chip enable and the
compare for addresses 128 to 255, because address 128 would alias location
0 and fail a good macro. The upper half of the sequence therefore neither
writes nor judges that macro.

3  Scan
=======

3.1  Chains
-----------

Every flip-flop except the reset and level synchronizers (``u_rst_sync``,
``u_sync``) is an SDFHx1. The flip-flops are stitched by location after
global placement into 16 chains balanced within 5%, in order of clock
domain, ``ring_clk`` first, and of height, so chain 0 holds every ring
flip-flop and the lowest ``clk`` flip-flops. Once the clock trees stand,
the flip-flops of each domain are grouped by the clock leaf net that drives
them and the chains are stitched again, with the same ends and lengths, so
that neighbours in a chain share a leaf. A buffer drives ``scan_out[k]``
from the last flip-flop, and one drives the first flip-flop from
``scan_in[k]``.

Chain 0 is the only one that crosses between the domains. A DLLx1 lockup
latch (``scan_lockup_0``) on ``ring_clk`` sits between its last ring
flip-flop and its first ``clk`` flip-flop. It adds no shift cycle.

SDFHx1 has only the inverting output QN, so every flip-flop inverts the bit
it passes on, while the latch and the buffers do not. A bit leaves a chain
of odd length complemented. The chains of the routed database of run 15
(runs/) are listed below, as the shift simulation measured them. Chain 0
holds 1,908 ``ring_clk`` and 376 ``clk`` flip-flops.

=====================================  ==============  ==================
Chains                                 Flip-flops      ``scan_out``
=====================================  ==============  ==================
0, 3, 6, 9, 12                         2,284           as shifted in
1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15   2,285           complemented
=====================================  ==============  ==================

3.2  Shift
----------

``scan_en`` is held high and ``mbist_mode`` low. The tester drives ``clk``
and ``ring_clk`` in phase at 10 ns, and the shift constraints declare them
synchronous, so the path through the lockup latch is timed. The port budget
is 50% of the period for ``scan_in`` and for ``scan_out`` (Specification,
section 9). ``scan_in[0]`` feeds the ring flip-flops and is timed against
``ring_clk``, the other scan ports against ``clk``. Every clock gate is open, since its test enable is ``scan_en``.
The data ports toggle during shift and the data mover must ignore them.
Both resets must be applied after shift, before functional use.

4  Sources of the figures
=========================

Each figure above comes from the run and report listed below.

========================  ==========================================  ===========================================
Figure                    Run                                         Target and report
========================  ==========================================  ===========================================
MBIST cycles, 2,570       Testbench run ``mbist``                     ``make sim TEST=mbist``, line
                                                                      ``FIGURE mbist_cycles`` of its log
MBIST fault detection     Testbench run ``mbist_fault``               ``make sim TEST=mbist_fault``
Chain lengths, balance    Routed netlist of run 15                    ``make scan-check``, and
                                                                      reports/3_cts_scan_restitch.rpt
Shift through each chain  Routed netlist                              ``make scan-check``
Mode constraints          Routed database                             ``make sdc``, ``rpe_top_shift.sdc`` and
                                                                      ``rpe_top_mbist.sdc`` in the views folder
========================  ==========================================  ===========================================
