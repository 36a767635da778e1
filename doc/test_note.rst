===========================================================
MBIST and scan: integration note for rpe_top
===========================================================

1  Test access
==============

The evaluator (``rpe_top``) tests its 38 SRAM macros with seven March C-
engines and reaches its flip-flops through 16 scan chains. The test pins on
the west edge are listed below.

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

``mbist_mode`` alone selects MBIST, with ``clk`` at 833 ps, and ``scan_en``
alone selects scan shift, with both clocks at 10 ns. Both high together is
illegal (Interface specification, section 9.1).

2  Memory BIST
==============

The test runs at the functional clock as follows.

1. Assert ``rst_n``, hold ``scan_en`` low and set ``mbist_mode`` high.
2. Release ``rst_n``. Each engine starts in the first cycle after its own
   reset ends.
3. Wait for ``mbist_done``, at most 20,000 cycles after the release.
4. Read ``mbist_fail``. To find a failing macro, request a ring capture
   while ``mbist_mode`` is still high and shift out the status bytes.
5. Assert ``rst_n``, set ``mbist_mode`` low and release ``rst_n``.

The reset of step 5 clears the fail bits, so they must be captured before
it. The data ports stay closed during the test. The engines and the status
bits that hold their fail bits are listed below. Status byte k holds bits
8k+7 to 8k and appears on ``ring_out`` after 237 - k shifts that follow the
capture (Interface specification, sections 7.3 and 7.5). Bit 38 repeats
``mbist_done``.

==================  =======  ==========================================================  ==============
Engine              Address  Macros                                                      Status bits
==================  =======  ==========================================================  ==============
Lane L, L = 0 to 5  8 bits   Column storage c = 0 to 3 (256 x 64), output-run FIFO       6L + c, 6L + 4,
                             (256 x 64), selection queue (128 x 64)                      6L + 5
Egress              6 bits   Staging banks 0 and 1 (64 x 256)                            36, 37
==================  =======  ==========================================================  ==============

The 128-deep selection queue runs its lane's 256-address sequence, masked
from address 128 (Specification, section 10.1).

3  Scan
=======

Every flip-flop except the reset and level synchronizers is an SDFHx1 on
one of 16 chains. Chain 0 holds every ``ring_clk`` flip-flop, then a DLLx1
lockup latch (``scan_lockup_0``), then ``clk`` flip-flops. No other chain
crosses between the clocks, and the latch adds no shift cycle. Each
flip-flop inverts the bit it passes on, so a chain of odd length returns
its data complemented. The chains of run 15 are listed below, and run 19
has the same two lengths.

=====================================  ==============  ==================
Chains                                 Flip-flops      ``scan_out``
=====================================  ==============  ==================
0, 3, 6, 9, 12                         2,284           as shifted in
1, 2, 4, 5, 7, 8, 10, 11, 13, 14, 15   2,285           complemented
=====================================  ==============  ==================

Chain 0 holds 1,908 ``ring_clk`` and 376 ``clk`` flip-flops (run 15). The
layout of the main branch (run 56) has 36,618 scan flip-flops. Its chains
0, 2, 5, 8, 10 and 13 hold 2,288 and return data as shifted in, the others
hold 2,289 and return it complemented, and chain 0 holds 1,908 ``ring_clk``
and 380 ``clk`` flip-flops. Shift runs as follows.

1. Hold ``mbist_mode`` low and ``scan_en`` high. Every clock gate is then
   open.
2. Drive ``clk`` and ``ring_clk`` in phase at 10 ns. Each scan port has 50%
   of the period, with ``scan_in[0]`` timed against ``ring_clk`` and the
   other scan ports against ``clk`` (Specification, section 9).
3. Apply both resets after the last shift, before functional use.
4. In a capture cycle, with ``scan_en`` low, pulse ``clk`` or ``ring_clk``,
   never both. The paths between the two clocks are asynchronous crossings
   whose hold no mode times.

The data ports toggle during shift, and the data mover must ignore them.

4  Figures
==========

The figures above come from the runs and targets below.

==========================  ==============================  ===============================
Figure                      Run                             Target
==========================  ==============================  ===============================
MBIST, 2,570 cycles         19, testbench run ``mbist``     ``make sim TEST=mbist``
MBIST fault detection       24, testbench run               ``make sim TEST=mbist_fault``
                            ``mbist_fault``, six macros
Every macro, 1,368 faults   23, all caught, each by its     ``make mbist-sweep``
                            own fail bit alone
Chain lengths               19, and 15 for each chain       ``make scan-check``
Shift through every chain   19, routed netlist              ``make scan-check``
Mode constraints            19, hand-off views              ``make sdc``
==========================  ==============================  ===============================
