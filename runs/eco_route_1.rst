The sign-off ECO's detailed route, trials on the front end
==========================================================

The sign-off ECO of commit 97a4616 (``flow/eco.tcl``) left two shorts on the front end
after its detailed route's four passes, 19,289 markers after the slice's first pass and
25,884 after the top's (``runs/route_partitions_2.rst``, ``runs/route_dru_top_4.rst``).
Its log shows why: the router read 355,744 guides on the front end, every net's, and its
track assignment laid 277,000 wires, over the wires that the nets already had. The
trials below ran the ECO script, changed one step at a time, on the front end's flow
finish of commit 97a4616 (``base/6_0_routed``), each as a variant of its own beside
``base`` (``make -C $FLOW_HOME ... FLOW_VARIANT=ecotryN RUN_SCRIPT=...``, four threads,
``ECO_DROUTE_END_ITER=10``). The repairs were the same in every trial: 54 cells added and
27 resized, SS setup +5.17 ps and FF hold +11.07 ps before the route.

::

   trial                                        nets rerouted   passes (markers after each)       route
   97a4616: all guides kept                     189             1147, 693, 676, 9                 76 min
   A: guides of untouched nets cleared          189             1215 (stopped after the first)    21 min a pass
   B: A, and the clock nets' rule lifted        189             520, 36, 15, 8, 8, 8, 8           17 min
   C: B, and the neighbours' nets rerouted      3,640           8313, 430, 250, 8, 5, 5, 0        26 min

* Trial A gave every net that the ECO did not touch no guides, so that the router
  assigned only the 189 rerouted nets to tracks (2,839 guides). The first pass still
  ended with 1,215 markers, 230 of them M1 spacing and 248 shorts.
* Trial B lifted the non-default rule (CTS_NDR_0 and CTS_NDR_1, double spacing, default
  widths) from the 173 clock nets for the route and set it again after. Read back from
  the database, the clock wires' tapered pin segments are held to the rule's spacing,
  which the base route had not counted. The first pass ended with 520 markers against
  1,215, none of them on M1. Eight
  markers stayed through the last six passes, all between a rerouted net and the wire of
  an untouched neighbour next to a new or moved pin (M2 shorts and end-of-line spacing).
* Trial C also destroyed the wires of every signal net of a cell within 1 um of a changed
  cell (3,451 nets, clock nets left out), and those nets were routed again from the
  guides of the flow's global route. The route ended clean after its seventh pass.
  Figures after extraction: SS setup +0.66 ps, FF hold +10.87 ps, no transition or
  capacitance violation. The rerouted neighbours cost 4.5 ps of the repaired setup.

Trial C's result was neither installed nor signed off; no GDS was written from it.

The same script on the slice's flow finish (variant ``ecotry3``, four threads) repaired to
SS setup +5.10 ps, FF hold +11.03 ps and 19 transitions (431 cells added, 314 resized; the
legalization moved one cell 37.7 um). The 1 um halo took in 15,346 neighbours' nets,
16,747 nets in all, a third of the slice's, and the incremental global route of them had
not ended after 70 minutes on one thread when the trial was stopped. The halo is too wide
for the slice's density; the slice has not been tried with a narrower one.
``flow/eco.tcl`` is now trial C, with ``ECO_DROUTE_END_ITER`` at 20 by default (the
router stops once it is clean) and a stage that fails when the route ends with a
violation, so that a dirty ECO is never installed. ``FLOW_ECO_LEVELS`` stays empty at this
commit, and no level's layout of record went through it.

The stage's own failure was seen once: ``flow/eco.tcl`` as committed, on the front end's
flow finish with ``ECO_DROUTE_END_ITER=0`` (variant ``ecofail``), stopped after the router's
first pass with "eco: the route ended with 8313 violations" and wrote no ``6_1_fill.odb``.
