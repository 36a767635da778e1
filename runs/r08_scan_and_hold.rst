==================================================
Runs 11, 14 and 15: scan ports and hold padding
==================================================

Run 11 routed the RTL of run 10. The east stacks now keep two halos between
their macros, and the router left no violation, where run 7 had 8 at the
selection queues. Two misses came from one port::

  Startpoint: scan_in[0] (input port clocked by clk)
  Endpoint:   u_ring.g_section[0].bytes[132] SI (clocked by ring_clk)
    func, SS:  input delay at the clk reference 983.4, bound 833   -172.3 ps
    shift, SS: input at 562.7, ring flip-flop clock at 639.1         -83.5 ps

Chain 0 starts with the ring flip-flops, so ``scan_in[0]`` is a ring_clk
input. The constraints now time it against ``ring_clk`` in every mode, and
the clock tree stage puts a buffer behind each scan input, since hold repair
had left the port's own net unpadded. Run 14 closed both paths.

Hold repair in the tree stage inserted 25,469 delay cells in run 14 and
26,506 in run 11, most of them on scan links between flip-flops of
different clock leaves. In run 11, 15,770 delay cells drove an SI pin
directly and 7,163 drove another delay cell. The chains are now stitched a
second time after the trees, with the flip-flops of each domain grouped by
their leaf net (``flow/scan_restitch.tcl``). Links between leaves fell from
22,009 to 2,744, at the cost of 39 mm more scan wire, and the routed block
of run 15 holds 16,552 delay cells, of which 1,868 drive an SI pin.

==========================  ============  ============  ============
Figure                      Run 11        Run 14        Run 15
==========================  ============  ============  ============
Setup WNS at SS, func       -172.3 ps     -6.1 ps       -5.7 ps
Setup TNS at SS, func       -172.3 ps     -7.5 ps       -13.4 ps
Hold WNS at SS, all modes   -83.5 ps      -1.5 ps       +4.6 ps
Hold WNS at FF, all modes   -44.4 ps      -2.8 ps       -2.3 ps
Router violations           0             0             0
Delay cells (HB)            31,355        28,999        16,552
Cells, without fill         157,548       152,683       140,227
Utilization after routing   68%           67%           66%
==========================  ============  ============  ============

Run 15 also placed with the second design-rule repair under the mbist
constraints and met placed setup at SS in both modes (+9.4 ps). The shift
simulation of the re-stitched chains and the last few picoseconds of setup
and hold are taken up in the runs that follow.
