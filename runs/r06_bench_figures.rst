==============================================
Run 8: bench figures, mutants and coverage
==============================================

The twelve bench runs pass on the RTL of commit 6afb4db, which holds the
timing changes to the column, the lane input FIFO and the record FIFO, in the
sign-off tool's Verilator build. The workload's figures are printed over the
windows that the bench states. The merge window is the 5,946 cycles from the
first to the last cycle in which a beat waited at the ports, so the ingress
is back-pressured by the merge. The burst window is the same kind of window
over the new burst phase, 2,370 cycles.

==================================  ==========  ===========
Figure                              Measured    Goal
==================================  ==========  ===========
ingress_runs_per_cycle              10.000      10.0
segments_per_lane_cycle             0.999       1.0
egress_runs_per_cycle               4.000       4.0
burst_segments_per_lane_cycle       1.000       1.0
mbist_cycles                        2,570       20,000
hot_column_segments_per_lane_cycle  0.929       reported
credit_round_trip_cycles            4           5 at most
==================================  ==========  ===========

The egress figure was 3.68 before the egress rework (commit b37f186). The
merge figure was 0.983 while the merge phase was too short to fill the
column storage. It is 0.999 now, and stays open.

1  Mutants
==========

The check at commit c3f710c had left 5 survivors. The first check of this
work, made on the column and record FIFO changes before they were committed,
passed with 6. Each was traced to the behaviour it changes at the ports, as
listed below.

=====================================================  ==================================================  =================
Survivor                                               Change seen at the ports                            Now
=====================================================  ==================================================  =================
Column ``pop_at_second`` stuck at 0                    Behind a batch end, a zero-row batch shows the      caught (batches)
                                                       next batch's first run as its own head for one
                                                       cycle
Run FIFO second-mark compare, ``read_seq[8]`` at 0     The same for output runs, once a lane has sent 256  caught, see below
                                                       or more output runs since its reset
``hot_count`` without its reset                        A column popped in bursts after a gap refills its   caught (workload)
                                                       head a cycle late, 0.904 segments per cycle
``out_ready`` reset to 1                               none                                                equivalent
Column ``beat_ready`` without its ``mbist_mode`` gate  none                                                equivalent
``hot`` reset to 1                                     none                                                equivalent
=====================================================  ==================================================  =================

Three additions to the bench catch the first three.

- The marks case runs after the batches case. Every lane first sends more
  than 256 output runs, then short batches among zero-row batches. Six
  phases follow with one lane alone, where ``m_tready`` is held low until
  neither side moves and is then released for 40 cycles, four times a
  phase. One lane alone takes every egress credit, so its beat registers
  empty in consecutive cycles after the release while several batch ends
  still wait in its record FIFO.
- The workload has a fourth phase in which columns 0 and 1 end their runs in
  bursts of three segments, each column in half of the segments, inside the
  envelope of the Interface specification, section 6. It prints
  ``FIGURE burst_segments_per_lane_cycle``. The workload now fails when
  either of its merge figures is below 0.99, one segment per lane per cycle
  less 1% for the window edges.
- The errors run adds a broken row order: column 0 of lane 2 is sent alone
  until its storage is full, the order error bit and the stopped lane's idle
  bit are read back, and a core reset and an update bring every lane back.

The sign-off draw moved with the RTL changes, so the read-sequence mutant
is not in the last draw. It was applied by hand and the batches run then
stopped with 2,816 beats unsent after 20,000 cycles. The case meets the
needed order of events only three times in the run on this RTL, so a change
of egress timing can lose it, and the case is then to be lengthened. A
hand-made ``hot_count`` mutant gave these figures.

==================================  ========  ===========
Figure                              RTL       Mutant
==================================  ========  ===========
segments_per_lane_cycle             0.999     0.999
burst_segments_per_lane_cycle       1.000     0.904
hot_column_segments_per_lane_cycle  0.929     0.888
==================================  ========  ===========

A hand-made mutant that holds the order error bit at 0 fails the errors run
with ``error bits 64:46 are 00000, expected 00008``. The last draw reads as
follows::

  PASS  mutants      2 of 2 items passed, 654 s
    all      93.333 % (at least 85), 28 of 30 caught
    control  95 % (at least 70), 19 of 20 caught

The three survivors left are equivalent, for the reasons below, and stay
listed.

- ``out_ready`` reset to 1 (``rpe_lane.sv``). It only lets the merge emit
  and adds one item to the room of the record FIFOs. In the cycles where it
  differs, during the lane's reset and in the first cycle after it, the
  merge holds no head and no batch end and both record FIFOs are empty, so
  neither a segment nor a refused room can follow. No beat reaches a lane
  before an update completes after the reset (Interface specification,
  sections 7.4 and 8.1).
- ``!mbist_mode`` stuck at 1 in the column's ``beat_ready``. It only lets
  the column take a beat from the lane input FIFO. With ``mbist_mode`` high
  the ports accept nothing (section 9.2), and ``mbist_mode`` changes only
  while ``rst_n`` is low (section 9.1), so the lane input FIFO is empty or
  in reset whenever the gate matters.
- ``hot`` reset to 1 (``rpe_column.sv``). ``hot`` only steers the column's
  choice between an SRAM read and a write while the SRAM holds entries. The
  wrong reset value decays within about 20 cycles, long before the first
  run can arrive, which is at least 63 cycles after the reset ends
  (section 8.1).

2  Coverage
===========

Coverage of all runs together, after the additions above::

  lines     99.49 % (at least 90), 780 of 784 covered
  branches  99.373 % (at least 90), 317 of 319 covered

Before them it was 98.98% of lines and 98.12% of branches. The order error
covered the merge's order counter, and seven short runs after the clipped
run of the overflow case, with lane 0's next batch held until the egress has
drained, covered the column's drop of runs after an overflow.

The two branches left are the fail bit of a 256x64 collar and of a 64x256
collar. The only fault run injects one stuck bit into a selection queue,
and the macro models take one fault per run, so a fault in a column SRAM or
a staging bank is not tested in the RTL bench.

3  Run time
===========

The runs took 17.1 s and 20.7 s together in two passes of the sign-off
tool's Verilator build on a loaded machine, against 40 s. The longest are
errors (5.0 s and 6.6 s) and resets (3.9 s and 3.8 s), against 12 s a run.
