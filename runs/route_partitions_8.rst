B0 of the partitions on their layouts of record: the flavour-swap pass after the ECO's route
==============================================================================================

B0 starts from A0's layout of record: slice run 7 (``runs/route_partitions_7.rst``) and
the front end of commit 667513a (``runs/route_partitions_5.rst``). The ECO
(``eco/eco.tcl``) repairs transitions, setup and hold on A0's extraction with the B0
constraints (``eco/LEVEL.MODE.sdc``: hold uncertainty 10 ps, transitions 120 ps), legalizes
the new and resized cells with every other cell locked, and routes the whole level again
from its guides (``ECO_REROUTE = all``). On the slice of commit 667513a that route alone
lost setup to -27.8 ps at SS (``runs/route_partitions_6.rst``), as A0's routed ECOs had.

Change: the flavour swaps after the route
-----------------------------------------

``eco/eco.mk`` now gives the ECO's rerouted finish the flavour swaps of A0's sign-off ECO
(``flow/eco_vt.tcl``: setup swaps, the drivers of pins over the limit to their fastest
flavour, hold swaps), timed on that finish's own extraction with the B0 constraints and a
limit of 120 ps; the swaps keep every wire and cell place, and ``flow/eco_vt_apply.py``
fails if a wire changed. ``eco_vt.tcl`` takes its base and constraints from
``ECO_VT_BASE`` and ``ECO_VT_SDC``; A0's use of it is unchanged.

Front end (``make b0-eco-dru_frontend`` at four threads, B0 scripts of commit 7dd05d2)
-------------------------------------------------------------------------------------------

::

   ECO on A0's extraction      setup +5.14 ps at SS, hold +5.02 ps at FF, no transition over
   route of the whole level    0 violations
   flavour swaps               2 (both for setup): setup +5.27 ps, hold +3.78 ps on its extraction
   b0-check                    502 cells added (1.42%), 49 resized, hold buffers 1.46 um2
                               (0.02% of cell area), largest move 0.918 um, SLVT 10.9%: PASS
   sign-off                    SIGNOFF PASS dru_frontend-b0: 28 passed (setup +6.6 ps at SS,
                               hold +3.8 ps at FF, every pin within 120 ps)

The front end's B0 SDC holds every pin to 120 ps, its clock tree's too, which that tree
meets. The B0 scripts changed after this run (below); the next ``make`` builds the front
end's B0 again with them.

Slice, first B0 on run 7 (``make b0-eco-dru_slice`` at eight threads, commit 7dd05d2)
-------------------------------------------------------------------------------------------

::

   ECO on A0's extraction      751 pins over 120 ps before; after: setup +2.87 ps at SS,
                               hold -6.19 ps at FF, 5 pins over 120 ps
   route of the whole level    8 violations for three passes, then 0
   flavour swaps on its own    before: setup -20.12 ps at SS, hold -1.12 ps at FF, 10 pins over
   extraction                  after 38 swaps (32 for setup, 3 for transitions, 3 for hold):
                               setup +5.40 ps, hold -4.83 ps, 5 pins over 120 ps

Not signed off. Two causes, read from the run's logs and a scratch timing session on its
database:

* Hold: the setup swaps sped up ``input108`` and ``place10618``, the buffers that the
  ``coef_valid`` paths into ``u_schedule.incoming`` share with their long paths, and took
  hold there from -1.12 to -4.83 ps. The hold swaps could not slow them back (2.3 and
  2.6 ps of setup through them, against a margin of 5 ps), and the ECO's own hold repair
  had stopped at -6.19 ps, because its buffers go in front of the endpoint, where they
  delay the long path as well. This is the case that ``flow/hold_branch.tcl`` solves in
  A0's global routing.
* Transitions: of the five pins, four are clock pins of the frozen tree, up to 128.7 ps
  at SS (``u_banks.g_macro[4].u_sram.u_macro/clk`` and three leaf buffers behind
  ``delaybuf_3_clk``), and one is an SRAM input, ``u_banks.g_macro[4].u_sram.u_macro/addr_in[0]``
  at 128.2 ps, whose net the repairs hold and whose driver (a BUFx6f under the pin) went
  to SLVT for 3 ps.

Changes after it
----------------

1. ``eco/eco.tcl``: after the functional hold repair, ``flow/hold_branch.tcl`` with the
   ECO's margins (hold 5 ps, setup 5 ps), its own routing and legalization left out;
   the ECO's legalization and route take its buffers in. A scratch run on the rerouted
   database took hold there from -4.83 to +2.19 ps with 20 buffers.
2. ``eco/eco.tcl``: the driver of an SRAM input over the limit is sized up, as an output
   port's buffer was.
3. The specification limits data transitions in B0 and freezes the clock tree, so the
   slice's B0 SDC sets 120 ps on the clocks' data paths (``set_max_transition
   -data_path``). The timer holds the propagated clock tree's pins to that limit as well:
   in a scratch session with ``set_max_transition 160 -clock_path`` beside it, the four
   clock pins still read against 120 ps. Our own check ``scripts/b0_slew.tcl`` (``make
   b0-slew-LEVEL``) reads every pin: data pins against 120 ps, clock-tree pins against
   A0's 160 ps, at SS, TT and FF in both modes; on the slice's A0 database it fails with
   747 data pins over 120 ps (``tests/cases/check_b0_slew_a0.sh``).
4. A second try with the SDC change alone stopped after the ECO's repairs, which left 335
   pins over 120 ps: the resizer does not read a clock's data-path limit. The repairs now
   get B0's limit as the design's (``eco/eco.tcl``).

Slice, second B0 on run 7 (``make b0-eco-dru_slice`` at eight threads, commit a4da888)
-------------------------------------------------------------------------------------------

::

   ECO on A0's extraction      hold branch: 63 buffers over three rounds (52, 48 and 36
                               endpoints under 5 ps; 16 to 29 with no pin that had room);
                               after the repairs: setup +3.08 ps at SS, hold -1.57 ps at FF,
                               5 pins over 120 ps (4 of them clock pins)
   route of the whole level    22,669 markers after the first pass, 0 after the ninth
   its own extraction          setup -30.82 ps at SS, hold -3.93 ps at FF, 20 pins over 120 ps
   flavour swaps               78 (58 for setup, 4 for transitions, 16 for hold):
                               setup -1.36 ps, hold -7.44 ps, 17 pins over 120 ps
   b0-check                    1,202 cells added (2.96% of instances), 144 resized, hold
                               buffers 8.16 um2 (0.12% of cell area), largest move 0.648 um,
                               SLVT 5.3%: PASS
   b0-slew (func)              13 data pins over 120 ps (worst place10624/A at 125.3 ps,
                               three hold-branch buffers' inputs among them); clock pins at
                               most 133.4 ps against 160: FAIL

Not signed off, and no sign-off run was made of it, since the flow's own figures already
miss. The whole reroute took setup from +3.1 to -30.8 ps at SS, 11 ps more than on the
first try, and the swaps that won it back sped up the coef_valid paths again: hold at FF
went from -3.9 to -7.4 ps. Both tries show the same order of losses: the route of the
whole level costs 20 to 34 ps of setup on the slice's critical paths, the swaps can win
about that back only by taking the input paths' hold, and the hold buffers that the ECO
places before the route cannot see the routed delays. What is left for the slice's B0 is
a form that keeps A0's wires where nothing changed, so that A0's closed setup stands;
the earlier route of the changed nets and their neighbours (``ECO_REROUTE = part``) kept
markers on the front end (``runs/route_partitions_5.rst``) and was not tried on run 7.

Slice, B0 with the route of the changed nets only (scratch, stopped)
--------------------------------------------------------------------

The same ECO with ``ECO_REROUTE = part`` (the changed nets and their neighbours within
``ECO_HALO_UM`` = 0.3 um lose their wires, the rest keep A0's), in a scratch folder on
run 7's results, eight threads, B0 scripts of commit a4da888: the repairs as in the
second try (setup +3.08 ps, hold -1.57 ps); the route took 16,277 nets, 14,034 of them
neighbours', and kept A0's wires on 26,014. Its first detailed route ended with 13
markers after 37 minutes (peak 36.9 GB), and the rounds on the nets at the markers
(``flow/eco_rounds.tcl``) held 13 to 198, then 16 to 18, for five more passes, when it
was stopped. It has no extraction, so whether A0's setup survives this route is not
known.
