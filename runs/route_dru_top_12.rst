Top on the RTL of commit 55559ea
================================

The top is laid out again from synthesis on the partitions of
``runs/route_partitions_12.rst`` (``make eco-dru_top``, eight threads).

First attempt: the fill counters' new loads
-------------------------------------------

The first run, at commit 55559ea, read at global routing (after ``grt_post.tcl``'s
repairs)::

   final |  0 | 188 | 10 | 2 | 8 | +0.0% | -45.063 | -1197.4 | -134.9 | 12 | u_query_in.fill_count\[15\]$_SDFFE_PP0P_/D

against +0.16 ps on run 13. On the placed database the worst path into
``u_query_in.fill_count[15]`` starts at the fill skid's ready flop and crosses the top in
two wire buffers (``wire9308``, ``wire9307``), with the capture flop's clock 122 ps earlier
than the launch's. The new fence store (eight entries of the 32 counts) and the four lead
subtractors had joined the counters' loads and pulled them away from the fill port. The
run was stopped there. Commit 1789d99 gives the fence store and the hold a copy of the
counts one cycle late, so the counters keep the loads of run 13 (the skid's data inputs
and their own increment), and takes the beat-0 hold to two gates from the query skid's
ready flop (a taken beat's ``query_tlast`` is the next beat-0 flag).

Second attempt
--------------

::

   stage            figure
   global route     setup +24.04 ps, hold +11.01 ps at the flow's corners; 361 hold
                    buffers
   detailed route   0 markers
   swaps (2 ps)     7 cells; +13.58 ps at SS and hold +1.96 ps at FF on the flow's
                    extraction; sign-off failed slack: hold -3.66 ps at FF,
                    fill_tdata[249] into u_fill_router.u_skid.out_data[249] (4 endpoints,
                    -11.1 ps in all); the run was stopped there
   swaps (8 ps)     29 cells (27 for hold, among them fill-router and coefficient-bus
                    registers from L to R); +13.58 ps and +2.06 ps on the flow's
                    extraction

The whole ``signoff run`` of the second set of swaps (``make signoff-dru_top``, commit
97f9fa8)::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 62.458 ps (at most 60), u_result_merge.turn[0]$_SDFFE_PP0P_/CLK; 3 of 2395 pins over
   OPEN  levels       1 of 2 items passed
         fail dru_slice: build/signoff/dru_slice/report.json says OPEN
   SIGNOFF FAIL dru_top (not signed off): 27 passed; failed: clocks; open: levels

Every other check passes: setup +22.1 ps at SS, hold +1.6 ps at FF, port skew 30.6 ps, IR
1.51% at the parent's feed points, 11,163 cells after synthesis and 16,173 placed. The clock
pins over 60 ps were not read further. The hold swaps changed 27 registers' and buffers'
flavours, and a register's flavour changes its clock pin's load, but whether that raised
this leaf has not been checked, nor did the clock check of the first set of swaps run.
``dru_top:clocks`` stands in ``signoff/pending`` with this figure after one attempt.

Our own checks on this top: scan shift through all six chains PASS, SLVT 5.4%, floorplan
PASS, chains PASS.
