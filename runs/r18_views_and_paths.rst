===============================================================
Run 29: committed views and the changed checks on release 1.0
===============================================================

Run 29 rebuilds the LEF, Liberty and SDC views with the project's header
from the routed database of run 26 (release 1.0), commits them, and runs
the sign-off checks that the changes of this step touch on the layout of
run 26, in a clone of commit bb46676 whose build folder holds that layout.
The flow's inputs of bb46676 are those of f007901, so the layout is the one
that the next release run must rebuild.

1  Views with a header
======================

``make views`` now writes the LEF, Liberty and SDC views into a work folder
and replaces their first line, which names the layout tool and its version,
by a header that names ``make views`` and the commit of the layout. That
commit is the last one that changed ``rtl/``, ``constraints/``, ``flow/``
(less the view and picture scripts) or the synthesis script and settings,
which is 7e907ce for release 1.0. The header holds no date. The step fails
when the first line is not the tool's, when the tool is named again further
down, or when git gives no commit or the clone is shallow.

The views were built three times from the same database, by ``make lef
liberty sdc`` twice (5 min 17 s and 5 min 14 s, two jobs of four threads)
and by ``make views`` once (4 min 33 s). Every file came out the same, byte
for byte, and the tool's part equals the views of run 26. The SPEF files
carry an empty date and no view holds a path. The committed files and the
files that are built only are listed below, as the last rebuild wrote them.

=============================  ===========  ================================================================  =========
File                           Bytes        SHA-256                                                           Kept
=============================  ===========  ================================================================  =========
``rpe_top.lef``                140,705      fad62a43c6c4723c3acef1100d09bbf81d1025b15bdbddb228fc47fcadb0ab79  views/
``rpe_top_slow.lib``           2,412,726    baa7e0d1ce0daff86c5c4320e1cd470204698ab4cd6494665b794481b1cc2d97  views/
``rpe_top_typical.lib``        2,354,162    f5224fe6c958f5d165b4e44f04dedb04a25ade68cf0bfa7d80b215646fc1878f  views/
``rpe_top_fast.lib``           2,333,945    3a27ea46df904aa9bae6a149ca5cfe702c9a7769975757483d63ac5cce2ca846  views/
``rpe_top_func.sdc``           428,699      a360c3c0b897a36ee17a10763888dba27993eb00af19959f240f6faf5250b475  views/
``rpe_top_mbist.sdc``          428,699      32ea3d7970d6857d6e39bffb47d9f3501ab3a3a9d98393352c2384f6189587c0  views/
``rpe_top_shift.sdc``          429,138      84bbe7aa60912bd3fa6d22df00490e46a8f47dd5cc42178a561ba8099f3ca3e7  views/
``rpe_top.gds``                230,464,694  5b33bfeda39d1170877031cf0d1216564ec480f9911d4bbd700614a360acb109  built only
``rpe_top.v``                  20,012,804   4fc1b626471919aadee3243cf7cbf35eacdf7f6d61346428acf97c8ad9919dc8  built only
``rpe_top_CORNER.spef``        209,120,413  9c2a5336a1ab0bb2905d30186819f0237079b3db00b2241dd0b5d5881067f777  built only
=============================  ===========  ================================================================  =========

The three SPEF files are the same, because the platform's extraction rules
hold a single model.

``signoff run --only rebuilt`` passed 7 of 7 items. On a clone with one LEF
pin moved, one Liberty value raised by about 5% and the commit of the shift
SDC's header altered, it failed with 4 of 7, naming the three files, and
with the fast Liberty deleted it failed on the missing file. The check
reads Liberty by its figures, so a changed Liberty header alone passes it.
``make views-check``, which compares the committed views with the built
ones byte for byte, closes that gap and runs in ``make signoff``. It was
seen failing on an edited Liberty header and on a missing file.

2  Changed checks on the layout of run 26
=========================================

The sign-off checks that the changes of this step reach were run on the
layout of run 26 with the testbench, faults and views of bb46676
(``signoff run --only lock,design,bench,coverage,mutants,gatesim,goals,
faults,rebuilt,record -j 4``). The results are listed below.

=========  ===============================  ====================================================
Check      Result                           Note
=========  ===============================  ====================================================
lock       N/A                              no locked copy beside the clone
rebuilt    pass, 7 of 7                     LEF, three Liberty models, three SDC files
design     pass, 14 of 14
bench      pass, 16 of 16                   segments_per_lane_cycle 1, burst 1 (Verilator)
coverage   pass, 3 of 3                     100% lines and branches
gatesim    pass, 24 of 24                   synthesized and final netlists
mutants    pass, 2 of 2                     28 of 30 and 19 of 20, the same three survivors
faults     pass, 7 of 7                     merge_skips_cycle caught by the bench; the clock
                                            fault is planted only at a release
record     pass, 9 of 9                     against runs/signoff.csv of run 26
goals      error, 4 of 5                    die_area_um2 is measured by the layout checks,
                                            which this run left out
=========  ===============================  ====================================================

The run ended ``SIGNOFF FAIL`` because the goal of the die area had no
figure in a run without the layout checks. Every goal that the bench
measures passed, ``bench_segments_per_lane_cycle`` among them.

3  Not checked
==============

The clone lies outside the project's folder, so the lock check had no
locked copy to compare and printed N/A. The clock fault is planted only by
a release run. The other checks were not run again, because their inputs
are those of run 26.
