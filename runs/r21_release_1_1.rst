============================================
Run 31: release 1.1 run of commit cb5b1de
============================================

Run 31 is ``make signoff SIGNOFF_ARGS="--release -j 4"`` in a fresh clone
of commit cb5b1de, beside the project's folder so that the lock check finds
the locked limits, with ``build`` an empty folder and signoff/pending
empty. Without ``--record``, the record check compared the run with
runs/signoff.csv of run 26, and ``--release`` planted the clock fault
itself. Commit cb5b1de differs from fd5adaa (run 30) only in the clock
fault's text, the run records, the README and the integration notes. The
run took 281 minutes on this machine, 233 of them in ``signoff``.
It ended ``SIGNOFF PASS`` with every own step passing, so release 1.1 is
signed off. The project's steps printed::

  PASS synth (119 s)        PASS flow (1197 s)       PASS views (568 s)
  PASS views_check (1 s)    PASS ir_sources (4 s)    PASS clock (283 s)
  PASS floorplan (15 s)     PASS timing (1 s)        PASS stripes (57 s)
  PASS scan (302 s)         PASS scan_cut (347 s)    PASS reset (0 s)
  PASS slvt (2 s)           PASS signoff (13964 s)
  14 passed, 0 open, 0 failed

The shift check took 302 s and the cut-chain check 347 s under ``make``.
The cut-chain check printed ``scan cut check PASS: chain 4 reads 716 of
2285 flip-flops and 1531 of 5285 bits wrong, every other chain as built``,
as in run 30.

1  Repeat of release 1.0
========================

The RTL, constraints and layout scripts of cb5b1de are those of f007901.
The synthesized netlist, the routed DEF of the ECO and final stages and the
final netlist are byte for byte those of run 30, and so of run 26. The GDS
has the same 25,230,734 records as run 30's, and they differ only in the
dates of the library and structure records.

2  Sign-off
===========

The ``signoff`` step's last lines, shortened::

  PASS  lock  rebuilt  design  size  structure  bench  coverage  placement
  PASS  grid  equiv  crossings  lvs  rtl  macros  power  electrical
  PASS  parasitics  slack  corners  ir  gatesim  routing  exceptions
  PASS  clocks  constrained  sdc
  PASS  drc          3 of 3 items passed, 10513 s
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
          note: 84569 markers lie in 13 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 10677 s
          note: survivor 3 (all): rtl/rpe_lane.sv:295: ...
          note: survivor 26 (all): rtl/rpe_column.sv:209: ...
          note: survivor 104 (control): rtl/rpe_column.sv:395: ...
  N/A   frozen  antenna  levels
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       8 of 8 items passed, 268 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS rpe: 31 passed; not applicable: frozen, antenna, levels

The faults check planted the clock fault with its corrected text and saw
the clock check fail on it, beside the seven other faults, the merge skip
among them. ``rebuilt`` passed 7 of 7, and ``record`` found every main
figure within 2% of run 26. The figures line is that of run 30, with
``bench_segments_per_lane_cycle=1``, ``setup_slack_ns=0.008007`` and
``hold_slack_ns=0.008981``. The three surviving mutants are those of runs
26 and 30. The bench's workload run printed::

  window segments_per_lane_cycle: log cycles 868 to 6727, 5860 cycles from a
    closing of the ports up to the closing at 6728, 35160 segments in 35160
    lane cycles
  FIGURE segments_per_lane_cycle 1.000000
  FIGURE burst_segments_per_lane_cycle 1.000000

The timing tables of every mode and corner (``sta.tsv`` of func, mbist
and shift at SS, TT and FF) equal those of runs 26 and 30 line for line,
apart from the clone's folder in the constraint file names, so the clock
skew and slew figures of run 26 (17.8 ps port register skew, 25.3 ps clock
slew at TT) stand for this run.

3  Worst paths
==============

The worst paths were printed again on this run's sign-off folder and
routed netlist with::

  python3 scripts/worst_paths.py build/signoff/rpe --netlist build/pnr/6_final.v \
      --fanout 's0_tdest[2]'

in 3.5 minutes. Every one of its 71 table rows (the worst slack of each
scene, the ten worst setup paths at SS in func and mbist, the ten worst
hold paths at FF and SS, and the fanout of ``s0_tdest[2]``) is a line of
runs/r19_worst_paths.rst, and each of the 40 slacks that OpenSTA timed
again agrees with sign-off's within 0.0000 ps. The tables, the classes and
the cause of the two hold cells on the worst setup path (``s0_tdest[2]`` to
``u_ingress.credits[2]``, +8.0 ps) are therefore given there and are not
repeated here. The worst slacks of the run are listed below.

========  ==========  =========
Scene     Setup (ps)  Hold (ps)
========  ==========  =========
func/FF   +220.8      +9.3
func/SS   +8.0        +19.5
mbist/FF  +220.8      +9.3
mbist/SS  +8.0        +19.5
shift/FF  +4528.5     +9.0
shift/SS  +4150.7     +19.5
========  ==========  =========

4  Hand-off views
=================

The views that ``make views`` rebuilt are listed below. The LEF, Liberty
and SDC files are committed in views/, and ``views_check`` found them equal
to the built ones. The others are built only. Every file but the GDS
equals the rebuild of run 30, and the GDS differs from it only in its
dates. The SPEF is written once for each corner, and the three files are
the same.

========================  ===========  ================================================================
File                      Bytes        SHA-256
========================  ===========  ================================================================
``rpe_top.gds``           230,464,694  6c12f78be7aa42f7c6a3e133104951ca06d4628b4d7b059b2d2130f186d27ba6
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

5  Not checked
==============

DRC ran on 159 of the die's 792 windows, as ``signoff`` draws them. The
MBIST fault sweep is not part of ``make signoff`` and ran on the RTL only
(run 23). The slow simulator environments of the second machine were not
reproduced here (runs/r17_shift_environment.rst).
