Top on the slice of commit 582e81f, with its far leaf sinks on a buffer of their own
====================================================================================

On the top of ``runs/route_dru_top_12.rst`` three clock pins read over the
specification's 60 ps at TT: ``u_result_merge.turn[0]`` at 62.5 ps, ``turn[1]`` at
62.3 ps and ``u_coef_bus.coef_valid_stage[2]`` at 61.0 ps. The three registers stand at
x = 259 to 274 um, y = 103 um, and the tree builder had hung them on
``clknet_leaf_16_clk_tap_spine_east_net``, whose ``BUFx24`` stands at x = 365.7 um. That
leaf had 14 sinks, 29.7 fF of wire and a reach of 108 um, where the clustering allows
20 um across; no other leaf of the top reached past 40 um. The registers had the same
places and the same leaf in the tree step's database, so the flavour swaps of the
sign-off ECO did not cause it. ``cts_post.tcl`` moves an outlying sink to the nearest
leaf of the same tap, but every other leaf of the spine's east tap stands east of
x = 365 um, so it left them.

``clock_trunk.tcl`` now gives a leaf's sinks beyond 45 um a ``BUFx4`` of their own at
their centre, fed from the leaf buffer's input net, right after the tree is built. The new
slice views (``runs/route_partitions_13.rst``) rebuild the top from synthesis
(``make eco-dru_top``, eight threads, commit 582e81f)::

   [INFO FLW-0754] clkbuf_reach_0: 3 sinks of clknet_leaf_16_clk_tap_spine_east_net
                   beyond 45 um, on BUFx4_ASAP7_75t_L at (261.2, 106.2)

::

   stage            figure
   global route     setup +17.56 ps, hold +11.00 ps on the estimate (10.6 min)
   detailed route   0 markers (28.7 min)
   swaps (8 ps)     2 cells; setup +26.17 ps at SS, hold +8.19 ps at FF on the flow's
                    extraction

Sign-off
--------

The first whole ``signoff run`` of this top failed only on the stale row::

   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row dru_top:clocks: remove the row

Every clock item passed, so the row was removed and the run was stopped during its DRC and
started again (``make signoff-dru_top``, seven jobs, commit 582e81f)::

   SIGNOFF OPEN dru_top (not signed off): 28 passed; open: levels

::

   figure                        top of commit 97f9fa8     this top
   setup at SS                   +22.1 ps                  +26.2 ps
   hold at FF                    +1.6 ps                   +3.4 ps
   clock-pin slew at TT          62.5 ps (3 pins over)     25.6 ps
   port skew at SS               30.6 ps                   35.6 ps
   IR drop                       1.51%                     1.51% (VSS)
   cells (sign-off size check)                             10,196

The levels check is open on the slice (``SIGNOFF OPEN dru_slice``). Our own checks on this
top pass: scan shift through all six chains, SLVT 6.2%, floorplan and chains. Flat timing
across the hierarchy on the three layouts (``make flat-timing``) passes, with func setup
+6.4 ps at SS and hold +14.1, +10.2 and +4.1 ps at SS, TT and FF, and shift hold +4.1 ps at
FF.
