=========================================
Runs 5 and 6: MBIST paths at placement
=========================================

Run 5 placed the netlist of commit fd65e1e. Func missed by 49 ps on the
``rst_n`` input into its synchronizer, and mbist by 497 ps on a staging
collar::

  Startpoint: u_egress.u_stage_gen[1].u_sram.ebit_q
  Endpoint:   u_egress.u_stage_gen[1].u_sram.fail
    fanout 25, 26, 22, 22, 17, 16 through a chain of BUFx2   650 ps
    -497.439   slack (VIOLATED)

The expected bit drove 256 comparators. The collar now reduces each 64-bit
group of the read data to all-ones and all-zeros flags, registers them and
checks them a cycle later, and ``rst_n`` lost its input delay (commit
c3f710c). Run 6 then missed mbist by 73.8 ps, from the lane engine's write
bit to the data pins of its six macros, so the collars now register all of
the engine's signals beside each macro. Run 9 placed that change: no MBIST
path is left among the worst, and both modes miss by 94.9 ps on the
column's at_mark update after the merge pop, which run 6 had at 39.2 ps. The
path moves by about 50 ps with placement alone, so it needs an RTL change
(the at_mark compare precomputed before the pop selects it).

======  ==========  ==========  ==========
Mode    Run 5       Run 6       Run 9
======  ==========  ==========  ==========
func    -49.1 ps    -39.2 ps    -94.9 ps
mbist   -497.4 ps   -73.8 ps    -94.9 ps
======  ==========  ==========  ==========
