==================================================
Run 28: the shift check's run time and verdict
==================================================

A clean ``make signoff`` of release 1.0 was repeated on a second machine of
the same kind. Its ``signoff`` step repeated run 26 exactly, but the shift
check (``scan``) reached its 1,800 s time-out with no result line, against
325 s in run 26, and the cut-chain check (``scan_cut``) passed on that
time-out. Run 28 finds the cause of the first, mends the verdict of the
second, and shows both under ``make`` on the routed netlist of run 26.

1  Run time and environment
===========================

On the second machine the shift check was run by hand with the command of
the Makefile on the same netlist and file list. It passed in 213 to 303 s
eleven times out of eleven, with the environment of a shell and with one
added variable (one of the Makefile's exports, or a 70-character dummy).
With two of the Makefile's exported variables added together
(``PLATFORM_DIR`` and ``NETLIST``), or six (``RESULTS_DIR``,
``REPORTS_DIR``, ``SCAN_DIR`` and the three SDC variables), it was still
running after 18 minutes and was stopped. The design and the options were
the same in every run, so the run time follows the process environment of
the simulator, which differs between a shell and ``make`` and between
machines. This is a fault of the simulator.

On this machine no environment was found that slows the run. The runs
below were made on the netlist of run 26, with four threads.

==============================================  ======  ============
Environment of the simulator                    Result  Time
==============================================  ======  ============
Shell                                           Pass    254 s
Shell with ``PLATFORM_DIR`` and ``NETLIST``     Pass    271 s
Shell with a dummy of 140 to 2,500 characters   Pass    259 to 336 s
``make scan-check``, the Makefile's exports     Pass    313 s
==============================================  ======  ============

The simulator's own trace shows that the work counts of one of its early
passes differ from run to run, and its binary holds a message which says
that the environment moves a word that it reports unless the design is
barred from the outside (the tools' notes, section 5.4). What that word
selects is not documented, so the cause is known only as far as this.

2  Fixed environment
====================

Every simulator run that the Makefile starts now runs with a cleared
environment that holds only a fixed ``PATH``, ``HOME``, ``TMPDIR`` and
``LANG``. The shift check is the same on every machine of this kind, and
the environment of the caller no longer reaches the simulator. The runs
below were made under ``make`` on commit b3bd3a7, side by side.

=================================================  ======  =====
Caller's environment                               Result  Time
=================================================  ======  =====
Shell                                              Pass    315 s
Shell with a 300-character dummy and the           Pass    330 s
simulator's trace switch
Shell without ``HOME`` and ``LANG``                Pass    299 s
=================================================  ======  =====

The third run shows that the trace switch, which prints the simulator's
phases, no longer reached it (the log holds no trace line). The bench's
runs, the reset check and a part of the MBIST sweep (36 faults) were made
with and without the fixed environment and with and without four added
variables. They took 14 to 16 s, 0 to 1 s and 12 to 14 s in every case and
passed, but they are short and read a compiled design from the cache, so
they would show only a large effect.

3  Verdict of the cut-chain check
=================================

The cut-chain check passed whenever the shift check failed, so a time-out
or a crash counted as a catch. It now names the chain that is cut, by
following the scan path in the original netlist from the moved flip-flop
to its ``scan_out`` port, and passes only when the shift run ends with its
own failure line, prints the line of every chain, shows the cut chain
broken and every other chain as built. The results are listed below.

================================================  ======  =====  ====================================
Run                                               Result  Time   Line
================================================  ======  =====  ====================================
``make scan-check-cut``                           Pass    352 s  chain 4 reads 716 of 2285 flip-flops
                                                                 and 1531 of 5285 bits wrong, every
                                                                 other chain as built
``make scan-check-cut SCAN_TIMEOUT=5``            Fail    11 s   no line for chains [0, 1, ..., 15],
                                                                 so the run stopped early
The passing run's log, chain 5 named              Fail    0 s    chain 5 was cut and shifted as built
The same log cut after 800 bytes                  Fail    0 s    no line for chains [4, ..., 15]
================================================  ======  =====  ====================================

4  Not checked
==============

The slow environments of the second machine were not reproduced here, so
the fixed environment is shown to make the run independent of the caller,
not to turn a slow run into a fast one. Whether a machine whose fixed
environment still gives a slow run can exist was not found out. A run of
the shift check with the simulator's ``--repeat`` option took over 23
minutes and was stopped.
