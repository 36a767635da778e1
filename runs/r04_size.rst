===========================================
Run 4: synthesis at the five-beat lane FIFO
===========================================

With the egress rework the block had grown to 111,952 cells, over the
110,000 that sign-off fits on this machine. The credit loop of the lane
input FIFO needs five beats (doc/plan.rst, section 3.1), and the FIFO had
six. At five, synthesis gives the figures below, and every bench run passes
with the same throughput figures.

==================  ==========  ==========
Figure              Six beats   Five beats
==================  ==========  ==========
Cells               111,952     108,582
Flip-flops          37,303      35,827
SLVT share          3.0%        3.0%
==================  ==========  ==========
