==============================================
Run 21: M4.S.2 markers at the SRAM pins
==============================================

Run 19 left 472 markers of rule M4.S.2 (40 nm horizontal M4 spacing) in
159 of the die's 792 DRC windows, each within 60 nm of an SRAM edge. Run 21
tested two changes on the routed database of run 19, each with
``signoff run --only drc,lvs`` on a GDS streamed from it.

1  SRAMs streamed as empty cells
================================

The GDS merge drew each SRAM's LEF pins into the drawing layers, so that
the SRAM cells carried metal of their own. Commit 80711c3 streams them as
empty cells at their places. LVS passes (7 of 7) and names the three SRAM
masters as black boxes taken from their LEF pins. The DRC markers did not
change: each of the first 17 windows gave as many items as in run 19, and
the same 6 M4.S.2 markers in each of windows 10 and 11. The drc check draws a
black box from its LEF whether or not the GDS cell has shapes.

2  Design wire ends
===================

The markers of window 10 lie at x 133.312 and 133.336 um, where lane 1's
column 2 SRAM (fakeram_256x64, mirrored, east edge at x 133.36 um) has its
pins. On M4 the window holds:

- the SRAM's supply stripe, x 116.688 to 133.312 um;
- the SRAM's signal pin, x 133.336 to 133.36 um, from the LEF;
- the router's wire to that pin, x 133.336 to 133.833 um.

In fakeram_256x64 and fakeram7_128x64 every fourth M4 signal pin lies on a
supply stripe's track, 24 nm from the stripe's end (``rd_out[0]`` spans
x 0 to 0.024 um, VSS x 0.048 to 16.672 um at the same height). The router
keeps the LEF's 24 nm spacing to wide metal, and ends each wire at the
pin's far edge, so the design's wire stood 24 nm from the stripe as well.
fakeram7_64x256 leaves 60 nm and has no marker.

Commit 7e907ce moves each such wire end in the finish stage to 40 nm from
the stripe, with no end extension, so that the wire still overlaps the pin
by 8 nm (flow/pin_ends.tcl). On the run-19 database it moved 1,254 wire
ends, at every pin of the 36 SRAMs within 40 nm of a stripe, and found no
via or patch at such a pin. scripts/check_sram_stripes.py holds every M4
wire, via enclosure and patch of the routed DEF to 40 nm from every SRAM
M4 stripe. The figures are listed below.

================================================  ===========  ===========
Figure                                            Run 19       Run 21
================================================  ===========  ===========
Design M4 shapes within 40 nm of an SRAM stripe   1,254        0
LVS items passed                                  7 of 7       7 of 7
M4.S.2 markers, windows 0 to 29                   12           12
Items of every rule, windows 0 to 29              27,671       27,671
================================================  ===========  ===========

The window of the marker above now holds the wire from x 133.352 um, and
the marker's edges are the pin's west edge (133.336 um) and the stripe's
east end (133.312 um), two shapes of the same abstract::

  40/0 (116.688,48.672;133.312,48.768)   stripe, from the SRAM's LEF
  40/0 (133.336,48.72;133.36,48.744)     pin, from the SRAM's LEF
  40/0 (133.352,48.72;133.833,48.744)    design wire

3  Result
=========

In run 21 the deck still drew the same 12 markers in windows 0 to 29, since
it draws the abstract's pin and stripe itself. Run 21 was stopped before
``signoff`` had judged them, and the first reading of its window files took
them for markers that ``signoff`` counts. The closing run (run 22,
r13_closing_run.rst) gives the judgement: the drc check passes, 3 of 3
items, with no M4.S.2 marker in violations.txt, and notes that nothing
fails under the pending row. A marker between two shapes of one abstract is
not judged, and before the change each such marker also had the design's
wire end on one of its edges::

  PASS  drc          3 of 3 items passed, 8740 s
    note: 84569 markers lie in 13 rules that stock blocks break too, and are not judged
    note: nothing fails under the pending row rpe:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended

The row is out of signoff/pending. scripts/check_sram_stripes.py stays in
``make signoff`` and in CI, because the router does not keep the deck's
40 nm M4 end spacing on its own. The record of run 19 said that no routing
change could remove the markers and that the router's wire added no gap of
its own. Both were wrong: the router's wire stood 24 nm from the stripe,
and ending it 40 nm away clears the rule.

4  Not checked
==============

The DRC of run 21 was stopped after 30 of its 159 windows, once the closing
run had started. Run 22 checked all 159, the same windows as run 19. The
empty SRAM cells alone (section 1) were not judged by a whole drc check.
