Top run 12: chains ordered by their ends, the heads balanced before the scale, on slice run 7
==============================================================================================

Run 11 (``runs/route_dru_top_7.rst``) on slice run 7's views read setup -168.3 ps on the
scaled estimate at ``scan_out[0]``, whose chain ended 400 um from its port, and its
detailed route was stopped with 252 markers after 11 passes.

Changes for run 12
------------------

1. ``flow/scan_stitch.tcl``: a level that sets ``FLOW_SCAN_ENDS`` (the top: both chains
   end at the north pins over the front end's east channel, x = 60 um) gets those chains
   ordered by their ends. Chain 0 (head ``u_frontend/scan_out[0]`` at (39.9, 211.2), tail
   ``scan_out[0]``) runs out through the south half of its flops and back through the
   north half; chain 1 (head ``u_slice3/scan_out[1]`` at (265.1, 100.2)) runs east to
   west. On run 11's placement, read in a scratch session, the new orders end 134.5 um
   (chain 0) and 61.3 um (chain 1) from their ports, against 415.1 and 308.8 um, for
   4,445 um of chain 0 against 4,275 um. The partitions set no ``FLOW_SCAN_ENDS`` and keep
   their order.
2. ``flow/dru_top/grt_post.tcl``: the heads are balanced on the global routes before the
   layer figures are scaled by 1.3, and not again inside the design repair. On run 11 that
   balance read the top's clock wires scaled against the partitions' insertion from their
   views, which no scale reaches.
3. ``FLOW_HOLD_BRANCH_PS_dru_top`` 30 to 20 ps (``flow/flow.mk``): run 11's target took
   1,026 buffers for 2,551 endpoints; 20 ps covers the 16.8 ps that ``result_tready``
   lost from the estimate to run 10's routed top.
4. ``flow/clock_trunk.tcl``: the tree builder's latency balancing added one delay buffer,
   ``delaybuf_0_``, in front of ``clkbuf_regs_0_``, and put it at the core's north edge
   over ``u_slice0`` (118.4, 211.4), where ORFS's placement right after the tree stopped
   the first attempt of this run (``DPL-0036``). Such buffers now go onto the cell that
   they drive before that placement.

Run 12 (``make grt-dru_top``, then ``make eco-dru_top``, eight threads, flow files of commit af85aa0)
-----------------------------------------------------------------------------------------------------

::

   clock balance, placement parasitics     85 delay buffers, heads within 24.7 ps at SS, 39.0 ps at FF
   repair, placement parasitics            19 buffers, 2 hold buffers; setup +30.2 ps,
                                           hold -34.4 ps (RSZ-0064)
   first global route                      2 min 23 s, no overflow
   clock balance, global routes            4 more buffers, heads within 33.5 ps at SS, 27.5 ps at FF
   repair_design (scaled estimate)         1,027 buffers in 450 nets
   repair_timing (margin 40 ps)            17 buffers, 1 hold buffer
   hold branch (20 ps)                     318 buffers over three rounds; 449 endpoints left
                                           with no pin that had room
   hold-only round                         6 hold buffers
   after global routing (scaled estimate)  setup -6.79 ps, hold +11.03 ps
   global-routing stage                    23 min 9 s

Against run 11 the hold repair before global routing inserted 2 buffers where run 11's
inserted 1,591: on both, the repair faced about 900 endpoints of the port skids
(``u_query_in.u_skid``, ``u_fill_router.u_skid``) at up to -62 ps on the placement
estimate; run 11's setup was already failing at ``scan_out[0]`` there (-52.1 ps), and
this run's repair stopped on RSZ-0064 as the trial on the older views had. The global
routes' repairs then met hold at +11.0 ps on the scaled estimate.

Detailed route (stopped)
------------------------

::

   pass     0      1     2     3     4     5     6     7     8     9    10   11   12   13   14   15   16    17
   run 12   17041  7440  6830  3581  2786  2219  1840  1685  1526  1486  950  796  641  639  613  491  457  2143
   run 11   17648  7698  7034  3340  2074  1421  1239   924   799   594  340  260

The run was stopped in its 18th pass, 2 h 26 min into the route stage; it has no routed
layout, extraction or sign-off. The router's DRC reports of its 5th, 10th and 15th passes
(``5_route_drc.rpt-N.rpt``) put 1,905 of 2,219, 916 of 950 and 479 of 491 markers in one
box of the spine, x = 80 to 110 um and y = 100 to 112 um (end-of-line keep-outs and shorts
on M2 to M4). Read in the global-routing database, the 14 x 12 um box from x = 88 to
102 um holds 915 cells, 144 um2 of the box's 168 (86%), and 4,729 pins: 330 of the cells
are repair buffers (164 ``wire``, 99 ``place`` and 67 ``load_slew`` buffers), beside the
fill router's skid and stage registers (118), the status counters and the coefficient bus.
In 10 um strips the spine holds 70 to 82% cell area from x = 60 to 110 um and under 25%
from x = 160 to 400 um. The global route had no overflow.

The design repair on the scaled estimate inserted 1,027 buffers in 450 nets, against
477 in 225 nets in run 10, whose route was clean in 45 minutes. A trial on run 12's tree
(scratch, ``do-5_1_grt`` in its own folder, eight threads) repaired transitions on the
platform's figures and only timing on the scaled ones:

::

                                      run 12              trial
   design repair                      1,027 buffers       495 buffers in 233 nets
   pins over the limit after it       -                   16 on the scaled reading
   hold branch (20 ps)                318 buffers         353 buffers
   after global routing (scaled)      -6.79 / +11.03 ps   -15.73 / +0.04 ps
   box x = 88 to 102 um               144 um2 (86%),      136 um2 (81%),
                                      330 repair buffers  271 repair buffers

The box stays nearly as full without the scaled design repair: most of its load is the
fill router's registers and the placement stage's repair buffers (99 and 103 ``place``
buffers), so the design repair's scale is not the whole cause. Run 11, with more buffers
(1,102 in the design repair, 1,026 hold-branch buffers), had 594 markers after its ninth
pass against run 12's 1,486, and the two differ further in their chain order (run 12's
chain 0 runs out and back through the spine) and in the tree step's moved delay buffer.
The trial's global routes were then routed in detail in the same scratch folder
(``do-5_2_route``, eight threads):

::

   pass     0      1     2     3     4     5     6    7    8    9    10   11   12   13   14   15   16   17
   trial    13149  5010  4739  1893  1149  1027  955  818  695  538  366  248  195  119  79   71   71   71
   run 12   17041  7440  6830  3581  2786  2219  1840 1685 1526 1486 950  796  641  639  613  491  457  2143

The trial's route follows run 11's (260 after pass 11) rather than run 12's. The two
differ only in the repairs after global routing, which points to the design repair's
buffers on the scaled figures as what stalled run 12's route, although the box's cell
area changed only from 86% to 81%; one trial is all that shows it. The top's flow now
repairs transitions on the platform's figures and timing on the scaled ones
(``flow/dru_top/grt_post.tcl``, with a hook between the two repairs in
``flow/grt_post.tcl``), as in the trial. The price is setup on the estimate: -15.7 ps
against -6.8 ps after global routing, and hold at +0.04 ps after the hold-only round
against +11.0 ps.

The trial's route then stalled at 71 markers for passes 15 to 17 and was stopped. Its
DRC report of the 15th pass puts all 71 in the same box (63 at x = 90 to 100 um), so the
design repair's scale was the larger part of run 12's stall but not all of it: the box
itself, 81% cell area with the fill router's registers and 271 repair buffers, does not
route. What is left is to thin that box (the fill router's registers spread along the
spine, or the placement stage's buffers kept out of it), judged by a detailed route.
