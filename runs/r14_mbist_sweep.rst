========================================
Run 23: MBIST fault sweep over 38 macros
========================================

``make mbist-sweep`` plants one fault at a time in each of the 38 SRAM
models and runs the bench's MBIST test in the simulator, on the RTL of
commit f489f1d with the bench and models of commit d334167. Each macro takes
a fault at its first, middle and last address, on bit 0, bit 47 and bit 63
(bits 0, 191 and 255 in the staging banks), as a stuck-at 0, a stuck-at 1,
a cell that cannot rise and a cell that cannot fall. A run passes only with
``BENCH PASS``, a status whose bits 37 to 0 hold exactly the fail bit of the
planted macro and whose bit 38 (``mbist_done``) is set, and the fault line
of that macro alone.

The results are listed below by macro kind and fault.

==============================  ==========  ==========  ===========  ===========  ===========
Kind (macros)                   Stuck-at 0  Stuck-at 1  Cannot rise  Cannot fall  All
==============================  ==========  ==========  ===========  ===========  ===========
Column SRAM, 256x64 (24)        216 / 216   216 / 216   216 / 216    216 / 216    864 / 864
Output-run SRAM, 256x64 (6)     54 / 54     54 / 54     54 / 54      54 / 54      216 / 216
Selection queue, 128x64 (6)     54 / 54     54 / 54     54 / 54      54 / 54      216 / 216
Staging bank, 64x256 (2)        18 / 18     18 / 18     18 / 18      18 / 18      72 / 72
Fault-free                      \-          \-          \-           \-           1 / 1
==============================  ==========  ==========  ===========  ===========  ===========

The 1,369 runs passed in 715 s, two at a time. March C- caught both
transition directions at every macro, address and bit tried. The
fault-free run took 2,570 cycles from the release of ``rst_n`` to
``mbist_done``. A run given a wrong expected bit (36 for a fault in staging
bank 1), a run cut by a 0.3 s time-out and a run with no simulator each
failed the sweep.

The first sweep failed two runs, both with a fault in staging bank 1 at
address 0, bit 0. MBIST set only bit 37, as it must, but the bench then sent
traffic through the faulty bank and found a wrong output record. A run with
a planted fault now ends with the check that the core reset clears the fail
bits, and sends no traffic.

The bench's own fault run keeps one fault of each kind in one run, because
the sign-off bench takes at most twelve runs. In that run a swap of the fail
bits of two faulted macros would not show, and the sweep covers each bit on
its own. The sweep ran on the RTL only, not on a netlist.

Run 24 is ``signoff run --only lock,design,bench,coverage,mutants`` at
commit c592ecf, with the new fault run in the bench. The twelve runs pass,
and coverage reaches every line and branch, since the fail bits of the
256x64 and 64x256 collars are now set by the fault run::

  PASS  bench        16 of 16 items passed, 293 s
  PASS  coverage     3 of 3 items passed, 298 s
    lines     100 % (at least 90), 784 of 784 covered
    branches  100 % (at least 90), 319 of 319 covered
  PASS  mutants      2 of 2 items passed, 1054 s
    all      93.333 % (at least 85), 28 of 30 caught
    control  95 % (at least 70), 19 of 20 caught

The three survivors are the equivalent ones of run 8 (r06_bench_figures.rst).
