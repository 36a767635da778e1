=====================================
Runs 3 and 7: clock tree and routing
=====================================

Run 3 took the netlist of run 1 and run 7 that of commit fd65e1e through the
clock tree, repair, routing, fill and the GDS merge, in about 25 minutes on
eight threads. The clk tree starts from the middle of the south strip with
equal branches east and west; insertion was 512 ps at SS and 314 ps at FF in
run 3, with 48.6 ps of skew. The SRAM clock pins hang on the register tree
and arrive 16 ps after the register mean at SS.

The slack after routing, from the run 7 report, is shown below::

  mode   scene       setup WNS    setup TNS   hold WNS     hold TNS
  func   func_slow      -112.2       -114.6        2.5          0.0
  func   func_fast       131.6          0.0        0.5          0.0
  shift  shift_slow     4133.3          0.0      -85.8        -85.8

The func setup miss of run 7 is one path, ``rst_n`` into its synchronizer,
whose 40% input delay left 500 ps of its one-period bound for the wire; that
input delay was removed in commit c3f710c. The shift hold miss is
``scan_in[0]`` into the ring chain's head, which the shift constraints time
on clk. The router left 8 violations, one at each selection-queue SRAM,
whose top pin touches the output-run SRAM stacked above it with no gap.

Hold repair added about 28,000 delay cells (153,615 cells in run 3), 17,000
of them on the QN to SI scan paths, because the chains are stitched by
location across gated subtrees. That is beyond the 110,000 cells that
sign-off fits, so no whole sign-off run was made. Stitching the chains by
clock leaf after the tree is the next change.

In run 7 the port registers spread +34.0 ps from the mean arrival at SS
(+12.4 ps at FF) against the 30 ps limit; run 3 had +11.7 ps.
