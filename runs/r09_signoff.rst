==================================================
Sign-off runs on the layouts of runs 15 and 16
==================================================

The first whole run of ``signoff run signoff/rpe.toml`` (``-j 4``) was made
on the routed layout of run 15 (commit 0b73a4f, RTL f489f1d). It took 88
minutes up to the timing checks and about 36 GB. Its verdict lines, as
printed, were::

  PASS  design       14 of 14 items passed
  FAIL  structure    4 of 6 items passed
          fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_0
          fail unread_input: 32 unread inputs not listed ...: s0_tdata[240], ...
  PASS  bench        16 of 16      PASS  coverage     3 of 3
  FAIL  crossings    2 of 4 items passed
          fail unlisted/func: ... rst_n (asynchronous) to u_rst_sync.stage1 ...
  PASS  lvs          7 of 7        PASS  equiv        6 of 6
  PASS  grid         7 of 7        PASS  rtl          6 of 6
  PASS  power        4 of 4        PASS  parasitics   3 of 3
  FAIL  electrical   18 of 19 items passed
          fail port_buffers: 137 ports meet logic with no buffer or pad between: m_tdata[0], ...
  FAIL  slack        51 of 54 items passed
          fail hold/func/FF: -0.003285 ns (at least 0), s0_tdata[150] to u_ingress.data_q[150]/D
  PASS  corners      14 of 14      PASS  ir           2 of 2
  PASS  gatesim      24 of 24

Each miss was mended before run 16. The lockup latch and the reserved
ingress bits 255 to 240 are listed under ``[[allow]]`` with their reasons,
the ring handshakes, the data they qualify and both resets have
``[[crossing]]`` entries, placement puts a buffer on every output, and the
ECO stage on the routed database repairs the last setup and hold misses.
The IR check of this run fed the grid over every top strap (0.70%); the
configuration now feeds it at the assumed crossings of the tile's M8 straps
(``signoff/rpe.sources.toml``). The DRC deck ran on 159 windows of the GDS
and had not finished when this record was written; its result is listed in
the README when it is known.

Run 16 was judged by two runs with ``--only`` (``-D layout=pnr_i``), one for
the structure, crossings, layout, equivalence and timing groups and one for
power and IR drop. DRC, gatesim, mutants and the bench were not run again
on it. Their results were::

  PASS  structure    7 of 7        PASS  crossings    9 of 9
  PASS  placement    4 of 4        PASS  grid         7 of 7
  PASS  equiv        6 of 6        PASS  rtl          6 of 6
  PASS  lvs          7 of 7        PASS  power        4 of 4
  PASS  slack        54 of 54      PASS  corners      14 of 14
  PASS  ir           2 of 2
  FAIL  electrical   15 of 19 items passed
          fail slew/func/SS: 16 pins over; worst rebuffer614/A 0.3464 ns (at most 0.32)
          fail port_buffers: 5 ports meet logic with no buffer or pad between:
               ring_in[7], ring_op[0], ring_op[1], s0_tvalid, s1_tvalid

The slews that sign-off reads are up to 8% above those of the flow's own
extraction, which kept them under 320 ps. The flow now repairs the design
rules after global routing and in the ECO stage with a 15% margin, and
buffers the inputs as well as the outputs (run 17).

=============================  ======================  ===========================
Figure                         Sign-off 15             Sign-off 16
=============================  ======================  ===========================
Setup WNS at SS, func, mbist   +8.7 ps                 +13.8 ps
Hold WNS at SS, every mode     +5.8 ps                 +18.1 ps
Hold WNS at FF, every mode     -3.3 ps                 +8.8 ps
Power on the workload          248 mW                  249 mW
IR drop, VDD and VSS           0.70% (all top straps)  1.49%, 1.17% (M8 crossings)
Port buffers missing           137                     5
Pins over the slew limit       0                       16
=============================  ======================  ===========================

Power and IR drop rest on the typical-only SRAM views and the requirements'
macro powers, so both are estimates.

A run with ``--only lock,structure,parasitics,corners,slack,electrical,clocks``
on the layout of run 17 (commit 1d421a9) found every port buffered and the
structure clean, but 33 pins over the slew limit at SS, worst 393.6 ps at
``rebuffer14801/A``. The 15% margin of the design-rule repair after routing
did not reach these pins, which the flow's own extraction reads under the
limit. The cause is not yet found, and the items stand in signoff/pending.
Its slack and clock checks had not finished when this record was written.

Correction (runs/r10_clean_signoff.rst): the slew misses of runs 16 and 17
were not a difference between the two extractions. Every pin over the limit
was on the scan enable tree, which each mode holds constant by case
analysis; the flow's repair and reports skip constant nets, while sign-off
checks them. The sentence above on an 8% difference is therefore wrong.
