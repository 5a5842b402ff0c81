B0 timing ECO
=============

Revision B0 is a timing ECO on A0's routed layout of every level. The logic stays as A0
has it, and so do the macros, the pins, the outlines and the clock tree. Only the
constraints are tighter:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - hold uncertainty
     - 5 ps
     - 10 ps
   * - maximum data transition
     - 160 ps
     - 120 ps
   * - setup uncertainty at 909 ps
     - 27 ps
     - 27 ps

Both modes (``func`` and ``shift``) are judged at SS, TT and FF with 5% OCV, as A0 is.
The ECO may add cells and resize cells within these bounds:

.. list-table::
   :header-rows: 1

   * - bound
     - slice
     - front end, top
   * - cells added, share of A0's instances
     - under 3%
     - under 3%
   * - hold-buffer area, share of A0's cell area
     - under 10%
     - under 8%
   * - move of an A0 cell
     - at most 1 um
     - at most 1 um
   * - SLVT share
     - at most 32%
     - at most 32%

Constraints
-----------

``LEVEL.MODE.sdc`` sources A0's ``constraints/LEVEL.MODE.sdc`` and sets the B0 hold
uncertainty on both clocks and the B0 transition limit after it. The A0 file is found
from the B0 file's own folder, because ORFS reads constraints from ``$FLOW_HOME``, while
``signoff`` reads them from the project's root.

The specification's B0 limit is on data transitions, and the clock tree is frozen from
A0. The front end's B0 files set 120 ps on the whole design, which its tree meets. The
slice's and the top's trees have pins over 120 ps (the far ends of the slice's SRAM clock
row, and on earlier tops the ring clock's leaf inputs), so their files set 120 ps on the
clocks' data paths (``set_max_transition 120 -data_path [all_clocks]``).
The timer still holds a propagated tree's pins to that limit, even with a clock-path
limit beside it (``runs/route_partitions_8.rst``), so our own check
``scripts/b0_slew.tcl`` (``make b0-slew-LEVEL``) reads every pin itself: data pins
against 120 ps and the tree's pins against A0's 160 ps, at SS, TT and FF in both modes.
The sign-off's electrical check reads them as the timer does. On the slice's B0 of commit
0e5c97b every clock pin reads 117.3 ps or less, so that check passes there with no pending
row (``runs/route_partitions_15.rst``); a tree with a pin between 120 and 160 ps would
fail it again.

The ECO
-------

``eco.tcl`` runs in ORFS as the variant ``b0`` beside ``base`` and reads A0's
``base/6_final.odb`` with its SPEF (one copy for each corner). The clock tree's buffers
and dummy loads are held by dont_touch, and the SRAM nets that ``grt_pre.tcl`` held are
freed for the repairs and held again before the database is written. The repairs run in
this order:

#. On the slice and the top (``ECO_UPSIZE``), the drivers of the pins over 20% under
   120 ps (``ECO_SLEW_MARGIN``) one size up, round after round, each in the free sites
   beside it on its own row, at most 12 sites from A0's place (``upsize.tcl``). B0
   bounds the cells it adds, not those it resizes: buffering alone added 1,089 cells on
   the slice of run 7 and 759 on the top of run 13, 2.98% and about 5.2% of their
   instances against 3%; with the sizing first the top's trial added 284.
#. ``repair_design`` to the same 20% under 120 ps, with ``scan_en`` free,
   since its net switches in neither mode but counts in both.
#. Output-port buffers, and the drivers of SRAM inputs, sized up in their own Vt until
   the pin meets the same limit. The port's wire keeps its SPEF, which ``repair_design``
   does not estimate again, so on the front end it left eleven ``coef_*`` ports between
   120 and 137 ps; an SRAM input's wire runs up its pin channel from a driver under the
   pin (``addr_in[0]`` of one slice macro at 128.2 ps). The repairs read B0's limit as
   the design's, since the resizer does not read a clock's data-path limit.
#. ``repair_timing -setup`` to 5 ps (``ECO_SETUP_MARGIN``), without buffer removal, so
   that no A0 cell is taken out.
#. ``repair_timing -hold`` to 5 ps over the B0 uncertainty (``ECO_HOLD_MARGIN``), first
   with ``scan_en`` at 0; then ``flow/hold_branch.tcl`` to the same margin, which delays
   a failing path on its own branch where the endpoint's setup leaves the repair no room
   (without its own routing and legalization, which the steps below do); then the hold
   repair with ``scan_en`` at 1. The slice leaves the hold branch out
   (``ECO_HOLD_BRANCH = 0``) and takes those endpoints in the second round below: on its
   third try one branch buffer after the port buffer of ``coef_valid`` read 79.5 ps at SS
   on the routed extraction against about 30 ps counted here.

The shift SDC differs from the functional one only in its periods and in the value of
``scan_en``, and a hold check does not depend on the period, so shift's hold is repaired
in the same session with the case turned. The shift SDC itself cannot be read into the
session as well, because an input delay with a reference pin cannot be replaced.

Legalization runs with every unchanged cell locked. The resized cells go first, each
within 12 sites and a row (0.92 um at most). A resized cell that finds no room so lets
the A0 cells within 3 um of it give way, within the same bound, apart from the clock
tree's cells, fixed cells and the drivers of the SRAM nets. If that fails too, the
resizes of the cells that failed in either attempt are undone and the other resized
cells are legalized alone again (10 of 297 on the slice). A failed attempt leaves cells
moved, so every cell goes back to A0's location and orientation before the next; with
the orientation left out, 78 cells on the slice stood flipped on their rows (``PSM-0069``
in ORFS's report). Letting every cell of the level move instead left 168 cells unplaced on
the front end. The added cells go last, as far as needed. With ``ECO_REROUTE = all``
(the setting in ``eco.mk``) every net then loses its wire and keeps its guides, those of
A0's global route or of the ECO's incremental round for the nets that changed, and the
whole level is routed again as A0's own detailed route was (``flow/eco_rounds.tcl``).
The earlier route of the changed nets and their neighbours within ``ECO_HALO_UM``
(``runs/eco_route_1.rst``) is kept for ``ECO_REROUTE = part``; on the front end of commit
667513a it kept 14 markers, most of them end-of-line keep-outs at cell pins that no pass
could clear (``runs/route_partitions_5.rst``).
The placed round is saved as ``b0_placed.odb`` before the route. Markers that the whole
route and its marker rounds leave get window rounds where ``ECO_WINDOW_ROUNDS`` is set
(the top, ``window_rounds.tcl``): every signal net on a marker, in its box grown by 1, 2
and then 4 um, or with a guide across that box loses its wire and gets back the guides
that it had before the route, with every layer of ``ECO_WINDOW_LAYERS`` (M2 to M6) open to
it within the box, and the router runs again with every other net held. On the top of run
13 the whole route kept 2 markers at a strap pair of the M5 grid in the spine, whose via
stacks close about 5 of the 12 M4 tracks of a gcell row; the first round's guides put 12
wires across it in one row, against 8 in A0, and rounds of the markers' own nets took
them to 4 and 12 (``runs/route_dru_top_11.rst``).
The stage fails when the detailed route ends with a violation. The cells that each step
added are listed in ``b0_added.txt`` beside the result.

The rerouted finish then gets the flavour swaps of A0's sign-off ECO
(``flow/eco_vt.tcl``, from ``eco.mk``), timed on its own extraction with the B0
constraints: setup swaps to 5 ps, the drivers of pins over 120 ps to their fastest
flavour, and hold swaps where setup keeps 5 ps. The swaps keep every wire and cell place
(``flow/eco_vt_apply.py`` fails otherwise), and ORFS's report and GDS steps run again on
the result. On the slice the whole reroute had taken setup to -20.1 ps at SS, and the
swaps to +5.4 ps (``runs/route_partitions_8.rst``).

The second round
----------------

On the slice and the top (``ECO_FIX``), ``b0_fix.tcl`` then runs on the first round's
routed, extracted and swapped result (kept as ``6_0_round1``), for what needs a cell:

#. the drivers of data pins over 3% under 120 ps (``ECO_FIX_SLEW_MARGIN``) one size up
   in ``upsize.tcl``'s way, at most 12 sites from A0's place and 0.95 um from it in all,
   with A0's locations read from A0's database; then ``repair_design`` at the same limit
   for what no size meets, its resizes legalized within 12 sites and a row and undone
   where they find no room, its buffers legalized as far as needed, every other cell
   locked;
#. a net still over that limit after both is split: the half of its loads farther from
   the driver get a ``BUFx12f`` of their own in the free sites nearest to their centre
   (within five rows and 6 um), kept where both nets then meet the limit and the setup
   through the moved loads keeps the margin;
#. every endpoint under 2 ps of hold (``ECO_FIX_HOLD_MARGIN``) at FF, in ``func`` and
   then in ``shift``: a ``BUFx2`` in front of one load pin of its worst hold path, from
   the endpoint back, placed in the free sites nearest to that pin's cell (within five
   rows and 6 um), in the first flavour from SLVT to RVT that lifts the endpoint to the
   margin. It is kept only if the setup through that pin keeps 5 ps at SS
   (``ECO_FIX_SETUP_MARGIN``); an endpoint gets two at most. A buffer on a load pin
   delays only the paths through that pin, so the long paths into the same register
   through its other inputs keep their setup. Every net keeps its routed extraction
   but the buffer's two, which are estimated from placement. Since that moves the other
   endpoints of a shared net to the estimate too, the hold pass runs twice.

The second round of the slice and of the top sizes nothing (``ECO_FIX_UPSIZE_SITES = 0``)
and works to 1% under the limit (``ECO_FIX_SLEW_MARGIN = 1``): on the slice's fourth try
the one driver that this round sized up grew to the left into an M2 short, and three of
five split nets, split for pins within 3% of the limit, left shorts at their new buffers;
on the top's trial with the slice's A0 views, a second round that sized 9 drivers up read
416 markers after the first pass of its route (``runs/route_dru_top_10.rst``). A split buffer keeps a free
site on either side, since one that abutted a ``BUFx6f``'s output kept an M2 short at its
own output pin through every marker round (``runs/route_partitions_11.rst``), and so does
each buffer of ``repair_design`` in this round (``set_placement_padding`` for its
legalization), since two that abutted other drivers on the top kept M2 shorts at their
output pins in the same way (``runs/route_dru_top_16.rst``).

The changed nets alone are then routed again (global routing of those nets, every other
net held without guides, the clock nets' non-default rule lifted for the route as in
``ECO_REROUTE = part``). A marker that stays gets rounds of its own: the signal nets on
it, those of the cells within 0, 1 and then 2 um of it, and the held nets whose guides
cross that box lose their wires and get their guides back, and the router runs again.
The placed round is saved as ``b0_fix_placed.odb`` before its route. ORFS's report and
GDS steps then run on the result. The added buffers join ``b0_added.txt`` with the steps
``hold_func`` and ``hold_shift``. Tried on the slice's A0 finish with B0's figures
(scratch, 1 ps margin), 9 of the 11 endpoints under 1 ps took one buffer each and the
other two rose over the margin on the way. On the seven ``u_schedule.incoming``
registers the buffer went on a load pin ahead of the register's own input, with setup
through it at +7.4 to +16.9 ps at SS; on their D pins it would have left setup at -22.4
to -5.7 ps.

Note that the first round's repairs see the parasitics from before the reroute only. On the front end
one repaired hold endpoint lost 2.7 ps between the repair and the extraction after the
route, more than the 2 ps margin then in use, and the enable net of one clock gate, whose
cells the ECO did not change, went from under 120 ps to 155 ps. After the route only the
flavour swaps above repair; a miss that needs a new cell needs another ECO round.

Making it
---------

``eco.mk`` is included by the root Makefile after ``flow/flow.mk``::

   include eco/eco.mk

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``b0-eco-LEVEL``
     - the ECO on ``base/6_final``, then ORFS's report and GDS steps, into ``b0/``; the
       second round where ``ECO_FIX`` is set, as a stage of its own that reruns alone
       when only its inputs change; for a partition also its B0 views (LEF and one
       Liberty file a corner)
   * - ``b0-check-LEVEL``
     - ``scripts/b0_check.tcl``: cells added and resized, hold-buffer area, largest move
       of an A0 cell, SLVT share
   * - ``b0-measure-LEVEL``
     - ``scripts/b0_measure.tcl`` with ``B0_ECO_ODB``: setup, hold and transitions before
       and after, each mode at SS and FF in a session of one corner
   * - ``signoff-b0-LEVEL``
     - ``signoff run signoff/LEVEL_b0.toml``
   * - ``check-b0-cases``
     - each B0 check failing on its bad input (``tests/cases/b0_*.sh``), also run by
       ``check-cases``

The top's ECO reads the partitions' B0 views and merges their B0 layouts, so
``b0-eco-dru_top`` builds both partitions' B0 first. Each stage reruns when the content
of one of its inputs changes (A0's database among them), as the flow's stages do.

Sign-off
--------

``signoff/LEVEL_b0.toml`` includes the level's locked limits and is named ``LEVEL-b0``, a
variant of the level. Its ``[frozen]`` table starts from A0's ``base/6_final.odb`` and
keeps the logic, ports, pins, pin order, outline and clock tree. Placement is not kept,
because a resized cell may move, and ``b0_check.tcl`` holds the move to 1 um instead. A
goal bounds the added cells to 3% of A0's instances. The SDCs of its modes are the B0
ones, so the transition and hold figures are judged at B0's values. Note that the rows of
``signoff/pending`` that name a level also cover its ``b0`` variant.
