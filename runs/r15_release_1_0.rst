==========================================
Run 26: release 1.0 of commit f007901
==========================================

Run 26 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of
commit f007901, beside the project's folder so that the lock check finds the
locked limits, with ``build`` an empty folder. It rebuilt synthesis, the
layout to GDS and every hand-off view with its checks, ran the project's own
checks and every check of ``signoff``. It took 301 minutes on this
machine, 253 of them in ``signoff``, and printed::

  PASS synth (134 s)        PASS flow (1194 s)       PASS views (588 s)
  PASS ir_sources (6 s)     PASS clock (277 s)       PASS floorplan (18 s)
  PASS timing (1 s)         PASS stripes (77 s)      PASS scan (325 s)
  PASS scan_cut (279 s)     PASS reset (1 s)         PASS slvt (2 s)
  PASS signoff (15169 s)
  13 passed, 0 open, 0 failed

The ``signoff`` step's last lines, shortened::

  PASS  lock  design  size  structure  bench  coverage  grid  placement
  PASS  crossings  equiv  rtl  lvs  power  macros  ir  parasitics
  PASS  electrical  slack  corners  gatesim  mutants  routing  exceptions
  PASS  clocks  constrained  sdc
  PASS  drc          3 of 3 items passed, 9344 s
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
          note: 84569 markers lie in 13 rules that stock blocks break too, and are not judged
  OPEN  goals        4 of 5 items passed
          fail bench_segments_per_lane_cycle: 0.999 (at least 1) [open: ...]
  PASS  faults       6 of 6 items passed, 389 s
          note: 1 faults are planted only at a release
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN rpe (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, levels, record

``--record`` wrote runs/signoff.csv.

Release 1.0 is commit f007901 with this run's figures. signoff/pending holds
one row, the merge rate of the goals, so ``--release`` was not given and the
block is not signed off.

1  Against the README
=====================

The README gave the figures of run 22 (commit a3b8eb7) and, for coverage,
mutants and the views, of runs 24 and 25. Run 26 gives the same figures in
every row; the workload power moved from 247.841 to 247.849 mW in
runs/signoff.csv, both 247.8 mW as shown. Its synthesized netlist and its routed DEF (``6_final.def``,
``5_route.def`` and ``5_eco.def``) are byte for byte those of run 22, so
the layout, the slack of the flow and the clock check repeat run 22 exactly.

=====================================  ==============================  ==============================
Figure                                 README before (run)             Run 26
=====================================  ==============================  ==============================
Setup WNS at SS, func and mbist        +8.0 ps, flow +6.1 ps (22)      +8.0 ps, flow +6.1 ps
Hold WNS at FF and at SS               +9.0 ps, +19.5 ps (22)          +9.0 ps, +19.5 ps
Port register skew, clock slew         17.8 ps, 25.3 ps (22)           17.8 ps, 25.3 ps
Port registers from mean arrival       +13.1 ps SS, -9.5 ps FF (22)    +13.1 ps SS, -9.5 ps FF
Power on the workload, TT              247.8 mW (22)                   247.8 mW
Static IR drop, VDD and VSS            1.54%, 1.17% (22)               1.54%, 1.17%
Router violations, opens, shorts       0, 0, 0 (22)                    0, 0, 0
DRC                                    pass, 84,569 not judged (22)    pass, 84,569 not judged
Scan chains                            16 of 2,284 or 2,285 (22)       16 of 2,284 or 2,285
SLVT share                             3.3% (22)                       3.3%
Segments per lane cycle                0.999 (22)                      0.999 (open)
MBIST cycles                           2,570 (22)                      2,570
Gate-level simulation                  24 of 24 (22)                   24 of 24
Coverage, lines and branches           100%, 100% (24)                 100%, 100%
Mutants, all and control               28 of 30, 19 of 20 (24)         28 of 30, 19 of 20
Faults check                           6 of 6 (22)                     6 of 6
Hand-off view checks                   all pass (25)                   all pass
=====================================  ==============================  ==============================

Run 26 is the first whole run with the bench's per-kind MBIST fault run
(commit d334167), so its gate-level simulation ran that run on both
netlists, and the first in which ``make views`` checked every view inside
``make signoff``.

2  Views built
==============

``make views`` wrote the views below into build/views/ from the routed
database of this run, and checked each one (588 s).

==========================  =========================================================
View                        Check and result
==========================  =========================================================
``rpe_top.gds``             Equal to the signed-off stream, ``rpe_top`` its only top
                            cell: pass
``rpe_top.v``               Equivalent to the RTL with ``scan_en`` at 0, the 38 SRAMs
                            compared at their pins: pass
``rpe_top.lef``             Die 438.48 x 179.28 um, 823 south and 59 west pins in the
                            interface's order, as in the DEF: pass
``rpe_top_MODE.sdc``        Read back with the netlist and SPEF views at SS and FF,
                            worst setup and hold within 0.1 ps of the flow's: pass
``rpe_top_CORNER.lib``      Port timing of the model against flat timing, largest
                            difference -1.6, -1.3 and -0.9 ps in func (limit 2 ps):
                            pass
``rpe_top_CORNER.spef``     Written one corner a session, read by the SDC and Liberty
                            checks above
==========================  =========================================================

MODE is ``func``, ``mbist`` or ``shift``, and CORNER is ``slow``,
``typical`` or ``fast``. The SDC read-back in ps:

=====  ======  ==========  ==========  =========  =========  ====  ======
Mode   Corner  Setup flow  Setup read  Hold flow  Hold read  Gaps  Result
=====  ======  ==========  ==========  =========  =========  ====  ======
func   slow    6.1         6.110       17.9       17.919     same  pass
func   fast    215.4       215.404     9.5        9.503      same  pass
mbist  slow    6.1         6.110       17.9       17.919     same  pass
mbist  fast    215.4       215.404     9.5        9.503      same  pass
shift  slow    4145.2      4145.171    17.9       17.919     same  pass
shift  fast    4529.2      4529.225    9.5        9.503      same  pass
=====  ======  ==========  ==========  =========  =========  ====  ======

3  The clock fault, by hand
===========================

The seventh deliberate test bug, a port register hung on the clk root net,
is planted by ``signoff`` only with ``--release``. It was planted by hand on
a copy of run 26's ``5_eco.odb``, in a clone of f007901 with a build folder
of its own. ``make clock-check-routed`` passed on the copy before the
fault, and after ``make layout-script
SCRIPT=tests/cases/faults/port_register_off_tree.tcl`` it failed with::

  func clk slow: port register u_ingress.data_q[0]$_DFF_P_ is -551.0 ps from the mean
  func clk fast: port register u_ingress.data_q[0]$_DFF_P_ is -337.3 ps from the mean

and the same two lines in mbist and shift.

4  Not run
==========

- ``--release``: signoff/pending is not empty, so the release bars were not
  applied and the clock fault was planted by hand (section 3).
- ``rebuilt``: N/A, since no view is committed; every view is rebuilt by
  ``make views``.
- The MBIST fault sweep (``make mbist-sweep``) is not part of ``make
  signoff``; its result is that of run 23 on the same RTL.
- The DRC deck ran on 159 of the die's 792 windows, as ``signoff`` draws
  them.
