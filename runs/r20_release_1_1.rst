==========================================
Run 30: release 1.1 run of commit fd5adaa
==========================================

Run 30 is ``make signoff SIGNOFF_ARGS="--release -j 4"`` in a fresh clone
of commit fd5adaa, beside the project's folder so that the lock check finds
the locked limits, with ``build`` an empty folder and signoff/pending
empty. Without ``--record``, the record check compared the run with
runs/signoff.csv of run 26, and ``--release`` planted the clock fault
itself. The run took 275 minutes on this machine, 225 of them in
``signoff``. It ended ``SIGNOFF FAIL`` on one item, the clock fault's
definition, so release 1.1 is not signed off. The project's steps printed::

  PASS synth (165 s)        PASS flow (1483 s)       PASS views (513 s)
  PASS views_check (0 s)    PASS ir_sources (4 s)    PASS clock (290 s)
  PASS floorplan (10 s)     PASS timing (0 s)        PASS stripes (50 s)
  PASS scan (261 s)         PASS scan_cut (268 s)    PASS reset (0 s)
  PASS slvt (1 s)           FAIL signoff (13471 s)
  13 passed, 0 open, 1 failed

The shift check took 261 s and the cut-chain check 268 s under ``make``,
where the second machine had reached the 1,800 s time-out. The cut-chain
check printed ``scan cut check PASS: chain 4 reads 716 of 2285 flip-flops
and 1531 of 5285 bits wrong, every other chain as built``.

1  Repeat of release 1.0
========================

The RTL, constraints and layout scripts of fd5adaa are those of f007901.
The synthesized netlist, the routed DEF of the ECO and final stages and the
final netlist are byte for byte those of run 26. The GDS differs only in
the dates of its library and structure records (25,230,734 records, the
same apart from dates). Each mode and corner has the worst setup and hold
slack of run 26 (func and mbist at SS +8.0 ps setup and +19.5 ps hold, at
FF +9.3 ps hold), so the worst paths of release 1.0
(runs/r19_worst_paths.rst) stand for this run.

2  Sign-off
===========

The ``signoff`` step's last lines, shortened::

  PASS  lock  rebuilt  size  structure  design  bench  coverage  placement
  PASS  crossings  equiv  rtl  grid  lvs  power  ir  parasitics  electrical
  PASS  slack  corners  macros  gatesim  mutants  routing  exceptions
  PASS  constrained  clocks  sdc
  PASS  drc          3 of 3 items passed, 7890 s
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
          note: 84569 markers lie in 13 rules that stock blocks break too, and are not judged
  N/A   frozen  antenna  levels
  PASS  goals        5 of 5 items passed, 0 s
  ERROR faults       7 of 8 items passed, 442 s
          error port_register_off_tree: the command prints 'ps from the mean' without the fault too
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF FAIL rpe (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The goals passed with ``bench_segments_per_lane_cycle`` at 1, and
``rebuilt`` passed 7 of 7. The seven other faults were caught, the merge
skip among them.

The clock fault's text was wrong. Its ``says`` string, ``ps from the
mean``, is also printed by the clock report of a clean layout, in its
header line ``Limit 30.0 ps from the mean arrival``, so sign-off refused
the fault before planting it. The fault was planted by hand in run 26,
where the failure was seen, but the clean output was not searched for the
string. The string is now ``slow: port register``, which only the failure
lines print (``func clk slow: port register u_ingress.data_q[0]$_DFF_P_ is
-551.0 ps from the mean``). The clean run of this fault in run 30 printed
it 0 times, and the faulty run of release 1.0 three times. A release run
of the corrected configuration has not been made.

3  Hand-off views
=================

The views that ``make views`` rebuilt are listed below. The LEF, Liberty
and SDC files are committed in views/, and ``views_check`` found them equal
to the built ones. The others are built only. Every file but the GDS
equals the rebuild of run 29, and the GDS differs from it only in its
dates.

========================  ===========  ================================================================
File                      Bytes        SHA-256
========================  ===========  ================================================================
``rpe_top.gds``           230,464,694  7262bcfc49ca96e8b82c5e027093c28a9a8a25d9697d043041926a3ec5735c20
``rpe_top.v``             20,012,804   4fc1b626471919aadee3243cf7cbf35eacdf7f6d61346428acf97c8ad9919dc8
``rpe_top.lef``           140,705      fad62a43c6c4723c3acef1100d09bbf81d1025b15bdbddb228fc47fcadb0ab79
``rpe_top_slow.lib``      2,412,726    baa7e0d1ce0daff86c5c4320e1cd470204698ab4cd6494665b794481b1cc2d97
``rpe_top_typical.lib``   2,354,162    f5224fe6c958f5d165b4e44f04dedb04a25ade68cf0bfa7d80b215646fc1878f
``rpe_top_fast.lib``      2,333,945    3a27ea46df904aa9bae6a149ca5cfe702c9a7769975757483d63ac5cce2ca846
``rpe_top_func.sdc``      428,699      a360c3c0b897a36ee17a10763888dba27993eb00af19959f240f6faf5250b475
``rpe_top_mbist.sdc``     428,699      32ea3d7970d6857d6e39bffb47d9f3501ab3a3a9d98393352c2384f6189587c0
``rpe_top_shift.sdc``     429,138      84bbe7aa60912bd3fa6d22df00490e46a8f47dd5cc42178a561ba8099f3ca3e7
``rpe_top_CORNER.spef``   209,120,413  9c2a5336a1ab0bb2905d30186819f0237079b3db00b2241dd0b5d5881067f777
========================  ===========  ================================================================

4  Not checked
==============

The corrected clock fault has not been run by ``signoff``, because a
release run takes about five hours. The worst-path script was not run on
this run's sign-off folder, because its worst slacks equal run 26's in
every scene. DRC ran on 159 of the die's 792 windows.
