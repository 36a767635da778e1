=====================================
Run 8: bench figures on the RTL
=====================================

The twelve bench runs pass on the RTL of commit c3f710c in the sign-off
tool's Verilator build. The workload's figures are printed over the windows
that the bench states; the merge window is the 3,387 cycles in which a beat
waited at the ports, so the ingress is back-pressured by the merge.

==================================  ==========  ===========
Figure                              Measured    Goal
==================================  ==========  ===========
ingress_runs_per_cycle              10.000      10.0
segments_per_lane_cycle             0.999       1.0
egress_runs_per_cycle               4.000       4.0
mbist_cycles                        2,569       20,000
hot_column_segments_per_lane_cycle  0.929       reported
credit_round_trip_cycles            4           5 at most
==================================  ==========  ===========

The egress figure was 3.68 before the egress rework (commit b37f186). The
merge figure was 0.983 while the merge phase was too short to fill the
column storage; it is 0.999 now, and stays open. Mutant testing passed with
5 survivors of 50: an out_ready reset value, one read-sequence bit of the
run FIFO's mark compare, the column's mbist_mode gate on beat_ready, a
cache_high term of the column's read decision, and the reset of hot_count.
