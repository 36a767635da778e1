=======================================================================
Slew on the scan enable tree, the M4.S.2 markers, and the clean rebuild
=======================================================================

Slew misses of runs 16 and 17 (run 18)
======================================

Sign-off found 33 pins over the 320 ps slew limit at SS on the layout of run
17, worst 393.6 ps at ``rebuffer14801/A``. Every one of them lies on the scan
enable tree: the scan enable buffers and the inverters that timing repair
put into it. The routed database of run 17 was timed again with the
router's static timing engine, the SS libraries, sign-off's own SS
parasitics and its effective func constraints:

- as read, ``report_check_types -max_slew`` lists no pin, and the slew at
  ``rebuffer14801/A`` reads 40 ps, since ``scan_en`` is held at 0 by case
  analysis and the net is constant;
- after ``unset_case_analysis [get_ports scan_en]`` it lists the same 33
  pins as sign-off, each within 0.3 ps of sign-off's figure (393.4 ps at
  ``rebuffer14801/A``).

So the flow's design-rule repair never saw these nets: every mode holds
``scan_en`` and ``mbist_mode`` constant, and the repair skips constant nets,
while sign-off checks the slew of every net. The 15% margin of run 17 could
not reach them, and the statement in r09_signoff.rst that sign-off's
extraction reads 8% higher was wrong.

Commit 7c01b37 frees both ports in func around each design-rule repair
after global and detailed routing (``repair_design_all_nets`` in
flow/timing_scenes.tcl) and holds them low again afterwards, as the func
constraints do. Run 18 is that ECO stage run again on the routes of run 17
(``make gds`` on a copy of its folder, 40 s for the ECO itself):

=============================  ==============  ==============
Figure                         Run 17          Run 18
=============================  ==============  ==============
Slew violations found by ECO   2               8
ECO cells added, resized       1,188, 24       1,189, 30
Setup WNS at SS, func, mbist   +5.7, +8.3 ps   +5.7, +8.9 ps
Hold WNS at FF, every mode     +9.4 ps         +9.4 ps
Router violations              0               0
=============================  ==============  ==============

``signoff run signoff/rpe.toml -D layout=pnr_k --only electrical,slack -j 4``
on run 18 took 33 minutes and printed::

  FAIL  electrical   19 of 22 items passed, 1981 s
          fail pending/slew/func/SS: nothing fails under the pending row rpe:electrical:slew/func/SS: remove the row
          fail pending/slew/shift/SS: nothing fails under the pending row ...
          fail pending/slew/mbist/SS: nothing fails under the pending row ...
  PASS  slack        54 of 54 items passed, 1987 s
  figures: period_ns=0.833 setup_slack_ns=0.012086 hold_slack_ns=0.009076

No pin is over the slew limit in any mode, and the three slew rows were
taken out of signoff/pending.

M4.S.2 markers at the SRAMs
===========================

The 472 markers of rule M4.S.2 (40 nm end-to-end M4 spacing) in the DRC
windows of run 15 (r09_signoff.rst) were located against the macro
placement of that layout: all 472 edges lie within 60 nm of an SRAM's left
or right edge. At each one, sign-off's window layout holds, on the drawing
M4 layer:

- the SRAM abstract's M4 signal pin, 24 nm long at the macro edge (in
  fakeram_256x64, ``rd_out[0]`` spans x 0 to 0.024 um, y 0.048 to 0.072 um);
- the same abstract's M4 supply stripe on the same track, from x 0.048 um
  (VSS spans x 0.048 to 16.672 um, y 0 to 0.096 um).

The two shapes are 24 nm apart inside the abstract, which the layout
carries because the SRAMs have no layout of their own. The router's wire
to the pin overlaps the pin and adds no gap of its own. No routing or
placement change can move the abstract's shapes, so the item stays open in
signoff/pending, to be judged again on the SRAMs' own layouts.

Correction (runs 21 and 22, r12_sram_pin_ends.rst): the router's wire
covered the whole pin, so the design's metal stood 24 nm from the stripe
too. The finish stage now ends those wires 40 nm from the stripe, and the
drc check of run 22 passes. A marker between one abstract's own pin and
stripe is not judged.

Clean rebuild and whole sign-off (run 19)
=========================================

Run 19 is ``make signoff SIGNOFF_ARGS="--record -j 4"`` in a fresh clone of
commit 5f0452a whose ``build`` was an empty folder. Before the sign-off step
began, the clone was moved on to 5c17104, which changes signoff/pending
alone (the three slew rows out, after run 18). It took 257 minutes on this
machine, 218 of them in ``signoff``, and printed::

  PASS synth (132 s)        PASS flow (1122 s)       PASS views (190 s)
  PASS ir_sources (4 s)     PASS clock (368 s)       PASS floorplan (15 s)
  PASS timing (0 s)         PASS scan (261 s)        PASS scan_cut (275 s)
  PASS reset (1 s)          PASS slvt (2 s)          PASS signoff (13082 s)
  12 passed, 0 open, 0 failed

The ``signoff`` step's verdict lines, shortened::

  N/A   lock         (no locked copy to compare from the clone's folder)
  PASS  size  design  structure  bench  placement  coverage  equiv  lvs  rtl
  PASS  crossings  grid  power  electrical  parasitics  slack  corners  ir
  PASS  macros  routing  gatesim  mutants  clocks  sdc  constrained  exceptions
  OPEN  drc          3 of 4 items passed, 9670 s
          fail rule/M4.S.2: 472 of 'Min. horizontal spacing between M4 : 40nm' ...
          note: the deck ran on 159 of the die's 792 windows; --seed draws others
  OPEN  goals        bench_segments_per_lane_cycle 0.999 (at least 1)
  SIGNOFF OPEN rpe (not signed off): 25 passed; open: drc, goals; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare from the clone's folder; ``signoff run
signoff/rpe.toml --only lock`` on the working tree, with the same copy of the
limits, passed 2 of 2 items. ``--record`` wrote runs/signoff.csv.

=====================================  ==========================================
Figure (run 19)                        Value
=====================================  ==========================================
Synthesized cells, registers           107,642 (107,361 logic), 36,567
Placed cells, utilization              140,896, 66.6% of the core
Setup WNS at SS, func and mbist        +8.0 ps (flow extraction: +6.1 ps)
Hold WNS at FF, every mode             +9.0 ps (shift); func +9.3 ps
Hold WNS at SS, every mode             +19.5 ps
Slew, capacitance, port buffers        no pin over (electrical, 19 of 19)
Clock skew, port register skew         51.9 ps, 17.8 ps (limit 41.65 ps)
Clock slew at the registers, TT        25.3 ps (limit 60 ps)
Port spread (own clock check)          +13.1 ps SS, -9.5 ps FF (30 ps)
Insertion delay, clk (own check)       555.0 ps SS, 339.5 ps FF (mean)
Power on the workload, TT              247.8 mW (SRAMs 200.9 mW)
Static IR drop                         1.54% VDD (10.8 mV), 1.17% VSS (8.2 mV)
Wire length, vias                      1.270 m, 1,508,712
Router violations, opens, shorts       0, 0, 0
DRC markers judged                     472 (M4.S.2), 85,425 stock not judged
Coverage, lines and branches           99.49%, 99.37%
Mutants caught, all and control        28 of 30, 19 of 20
Scan chains                            16 chains of 2,284 or 2,285, balance 0.04%
SLVT share of the routed netlist       3.3%
=====================================  ==========================================

The three mutant survivors are the three equivalent ones of
r06_bench_figures.rst (``out_ready`` reset value, the ``!mbist_mode`` gate of
the column's ``beat_ready``, the ``hot`` reset value). Power and IR drop rest
on the typical-only SRAM views and the requirements' macro powers, so both
are estimates; the slack of paths that touch an SRAM is an estimate for the
same reason.
