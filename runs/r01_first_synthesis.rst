============================================
Run 1: first synthesis of the whole block
============================================

The whole block at six lanes was synthesized at SS with every register and
clock gate kept. It gave 109,746 cells with 35,670 flip-flops and an SLVT
share of 6.6%. Synthesis put its worst slack at -319 ps with ideal clocks
and estimated the miss after layout at 89 ps.

All 200 worst endpoints lay in the column and merge loop of a lane, as in
these lines of the path report::

  Endpoint u_lane_gen[3].u_lane.u_col_gen[1].u_column.at_mark/D, slack -319.1260
  Startpoint u_lane_gen[3].u_lane.u_col_gen[0].u_column.cache_valid0/CLK
    _164911_/C -> Y (AND4x2)  fanout 56   110.4 ps
    _164912_/A -> Y (INVx1)   fanout 40   210.8 ps

The merge's pop chose between an SRAM read and a write in every column,
and that choice decided whether the unpacker moved, so the late pop fanned
out into the pick, end-row and mark logic. The unpacker now moves only when
a write is sure without the pop, and a column assumes a pop only if it was
popped in the last eight cycles (commits 809e5ec and a31e3f0). The
ingress room, which had -165 ps from ``s0_tvalid``, is now prepared for
zero, one and two beats taken and selected late.

=================================  ==============  ==============
Figure                             Run 1           After the fix
=================================  ==============  ==============
Worst slack, synthesis estimate    -319 ps         -136 ps
Total negative slack               -76,518 ps      -13,116 ps
=================================  ==============  ==============
