==================================================
Run 22: closing rebuild and whole sign-off
==================================================

Run 22 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of
commit a3b8eb7, beside the project's folder so that the lock check finds the
locked limits, with ``build`` an empty folder. It holds the locked limits
with the outline goal, the empty SRAM cells of the GDS merge, the SRAM wire
ends of the finish stage with their check, and the sign-off faults. It took
267 minutes on this machine, 227 of them in ``signoff``, and
printed::

  PASS synth (114 s)        PASS flow (1214 s)       PASS views (181 s)
  PASS ir_sources (5 s)     PASS clock (267 s)       PASS floorplan (15 s)
  PASS timing (1 s)         PASS stripes (59 s)      PASS scan (273 s)
  PASS scan_cut (252 s)     PASS reset (1 s)         PASS slvt (2 s)
  PASS signoff (13612 s)
  13 passed, 0 open, 0 failed

The ``signoff`` step's verdict lines, shortened::

  PASS  lock  size  design  structure  bench  coverage  placement  grid  rtl
  PASS  equiv  lvs  power  crossings  parasitics  electrical  slack  corners
  PASS  ir  macros  gatesim  routing  mutants  exceptions  constrained  clocks  sdc
  PASS  drc          3 of 3 items passed, 8740 s
          note: 84569 markers lie in 13 rules that stock blocks break too, and are not judged
          note: nothing fails under the pending row rpe:drc:rule/M4.S.2 in signoff 1.6d
  OPEN  goals        4 of 5 items passed
          fail bench_segments_per_lane_cycle: 0.999 (at least 1)
  PASS  faults       6 of 6 items passed, 357 s
          note: 1 faults are planted only at a release
  SIGNOFF OPEN rpe (not signed off): 28 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, levels, record

``--record`` wrote runs/signoff.csv.

1  Before and after
===================

The main figures are compared below with run 19.

=====================================  =================================  =================================
Figure                                 Run 19 (5f0452a)                   Run 22 (a3b8eb7)
=====================================  =================================  =================================
Setup WNS at SS, func and mbist        +8.0 ps (flow +6.1 ps)             +8.0 ps (flow +6.1 ps)
Hold WNS at FF and at SS               +9.0 ps, +19.5 ps                  +9.0 ps, +19.5 ps
Port register skew, clock slew         17.8 ps, 25.3 ps                   17.8 ps, 25.3 ps
Power on the workload, TT              247.8 mW                           247.8 mW
Static IR drop, VDD and VSS            1.54%, 1.17%                       1.54%, 1.17%
Router violations, opens, shorts       0, 0, 0                            0, 0, 0
DRC                                    open, 472 M4.S.2 markers judged    pass, none judged
Stock DRC markers not judged           85,425                             84,569
Design M4 within 40 nm of SRAM stripe  1,254 shapes                       none
Lock check                             N/A in the clone                   pass
Faults check                           N/A, none listed                   6 of 6, one at release only
Coverage, lines and branches           99.49%, 99.37%                     99.49%, 99.37% (run 24: 100%)  
Mutants, all and control               28 of 30, 19 of 20                 28 of 30, 19 of 20
Open items                             drc, goals                         goals
=====================================  =================================  =================================

2  Notes
========

The layout of run 22 is that of run 19 but for the 1,254 SRAM pin wire
ends, which the finish stage moves by 4 to 16 nm, so the flow's slack
report, the clock check and the chain lengths repeat run 19 exactly. The
drc check passes: the deck still draws the markers between one SRAM
abstract's own pin and stripe, and sign-off does not judge them now that
no design wire lies on their edges (r12_sram_pin_ends.rst). The clone's
signoff/pending still held the M4.S.2 row, and the drc check noted that
nothing fails under it; the row is out of signoff/pending from commit
8576e3d.

The faults check planted the six deliberate test bugs that do not need
``--release`` (tests/cases/faults/README.rst), and each turned its check
from a pass into a fail. The seventh, a port register hung on the clk root
net, is planted only with ``--release``. It was planted by hand on a copy
of run 19's routed database before it was committed: ``make
clock-check-routed`` passed on the copy and failed after the fault with
``port register u_ingress.data_q[0]$_DFF_P_ is -551.0 ps from the mean``
at SS and -337.3 ps at FF.

3  Views of the closing database (run 25)
=========================================

The view checks of commit 2c802e2 landed after the clone. Run 25 ran
``make views`` of commit c592ecf on run 22's database, read-only through a
folder of links, with every view and its check. Every check passed in about
nine minutes. The SDC read-back is listed below in ps.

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

The Liberty models against the flat port timing in func are listed below in
ps, with the largest difference of any port (limit 2 ps).

=======  ==============  ===============  ===============  ============
Corner   Setup model     Output model     Insertion model  Largest diff
         and flat        and flat         and flat
=======  ==============  ===============  ===============  ============
slow     265.7, 265.7    1036.7, 1035.2   579.8, 579.8     -1.6
typical  167.0, 167.0    771.9, 770.7     437.7, 437.7     -1.3
fast     110.7, 110.7    620.6, 619.7     370.7, 370.7     -0.9
=======  ==============  ===============  ===============  ============

The LEF has the die's size (438.48 x 179.28 um) and its 823 south and 59
west pins in the interface's order, the netlist view is equivalent to the
RTL with ``scan_en`` at 0, and the GDS view equals the signed-off stream
with ``rpe_top`` as its only top cell.

4  Not run
==========

The run is not a release: signoff/pending was not empty, so ``--release``
was not given, and the clock fault was not planted by the run. The MBIST
fault sweep and the bench's new fault run (runs 23 and 24) came after the
clone, so the gate-level simulation of run 22 ran the older fault run,
with one stuck bit in one selection queue.
