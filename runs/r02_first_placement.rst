===================================
Run 2: first placement at full size
===================================

The netlist of run 1 was placed on the planned floorplan: a core of
434.16 x 174.96 um at 61.8% utilization counted with scan flip-flop area,
2.16 um halos, and 16 chains of 2,228 or 2,229 flip-flops. The placer's
overflow was 0.0985 and the global-route estimate used 24.4% of the tracks.

Placed timing at SS missed in both modes. In func the worst paths ran from
the merge's segment values through the range tests and the truth table to
the predicate's result (-67 ps). In mbist the lane engine's registered
expected bit fanned out through six buffer levels to every collar's 64-bit
compare (-336 ps).

The predicate was split into a range-test stage and a table stage, with the
table shadow loaded one cycle after the bounds so that a segment still
meets one configuration. The collars now register the engine's compare
flag beside their own compare.

==============  ========  ==========
Mode            WNS       TNS
==============  ========  ==========
func            -67.1 ps  -826 ps
mbist           -336 ps   -2,420 ps
==============  ========  ==========
