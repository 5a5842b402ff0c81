Top to GDS, run 5
=================

Run 5 is the first top built end to end by ``make`` (``make FLOW_BUILD=build/flow_top5
signoff-dru_top``, flow of commit f07a834, ECO script of 97a4616), from synthesis to the
GDS, on eight threads. It places the same partition views as run 4: the slice of commit
f88ee30 and the front end's installed ECO of ``runs/eco_dru_frontend_1.rst``. Their
results and views were copied into ``build/flow_top5`` and their stage digests written
there for the current files, so that make took them as built; the partitions' own
rebuild from the same commits ran beside it in ``build/flow``
(``runs/route_partitions_2.rst``).

Changes against run 4
---------------------

* ``clock_balance.tcl`` counts a partition's insertion as the ``max_clock_tree_path``
  of its view (its registers) in place of the middle of the window. In run 4 the top's
  registers captured 171 ps before the slice's registers launched, because the window's
  lower end is the slice's SRAM branch.
* ``SETUP_SLACK_MARGIN = 40`` for the top's repairs at global routing.
* Three more spine straps in the ring and scan pin gaps at each column's west end.
* The sign-off ECO stage (``flow/eco.tcl``) after the finish.

Run
---

::

   stage                               run 4                       run 5
   synthesis to detailed placement     (as run 3)                  2 minutes
   balance on placement parasitics     101 delay buffers           134, heads within 42 ps SS
   pre-route repair (placement RC)     94 hold buffers             2,339 hold buffers; setup
                                                                   -175.4 ps at u_slice2/scan_in[0]
   balance on routed parasitics        8 more pads                 7 more pads, within 47 ps SS
   repair_design after routing         949 buffers, 357 nets       808 buffers, 333 nets
   repair_timing after routing         setup +0.2 ps               setup -58.5 ps (u_slice2/scan_in[0]),
                                                                   hold +6.1 ps
   global-routing stage                67 minutes                  62 minutes, 11.5% usage, no overflow
   detailed routing                    79 minutes, 0 violations    65 minutes, 0 violations

The balance moved the slices' pins as intended: ``u_slice3``'s clock pin now stands
287 ps ahead of the fill router's capture registers at SS, against 167 ps in run 4. It
also made the top's registers later than the front end's earliest launching registers
(the front end's window is 136 to 188 ps at FF, all registers), and the pre-route repair
then put 2,339 hold buffers on the coefficient paths into ``u_coef_bus`` and the fill
port's skid, where run 4 needed 94. The setup repair after global routing could not
recover what they cost (-58.5 ps).

The ECO
-------

``flow/eco.tcl`` on the flow's finish, with its SPEF::

   before     SS setup -79.2 ps, FF hold -5.0 ps, 61 transitions over the limit
   repaired   SS setup -19.6 ps, FF hold +11.1 ps, 19 transitions (270 cells added, 53 resized)
   routed     11,591 router violations, 2,449 of them on the 616 rerouted nets (cut shorts)
   after      SS setup -255.3 ps, FF hold -19.8 ps, 74 transitions

The incremental detailed route with three repair passes left the rerouted nets shorted
and detoured, so the ECO's result was not installed: we stopped the run before the copy
over ``base/6_final``, and ``flow/flow.mk`` now leaves the top out of
``FLOW_ECO_LEVELS`` until its ECO routes clean. Its first run, before commit 97a4616,
had stopped with RSZ-0089 after ``repair_design``, since the session had no wire RC for
new nets.

Sign-off
--------

``signoff run signoff/dru_top.toml -D views=build/flow_top5/results/asap7 --record`` on
the flow's finish (``base/6_final`` = ``6_0_routed``)::

   check        run 4                                   run 5
   slack        setup -129.1 ps (467 endpoints)         setup -79.2 ps (88 endpoints),
                hold -2.1 ps (one endpoint)             hold -8.6 ps (12 endpoints, FF)
   electrical   45 pins at SS, worst 237.6 ps           61 pins at SS, worst 239.4 ps
                                                        (_12514_/B); 4 at TT, 8 at FF
   ir           5.0% VDD, 5.1% VSS                      3.7% VDD, 4.1% VSS (limit 2%)
   clocks, equiv, rtl, macros, drc, lvs, grid, routing  pass                  pass

   SIGNOFF OPEN dru_top (not signed off): 25 passed; open: ir, slack, electrical, levels

drc (2,340 s of the run) and lvs pass on the flow's finish, as in run 4.

The worst setup path is still ``u_slice3/fill_ready`` into the fill router's bus
register (``u_fill_router.fill_data[158]``): 433 ps in the slice's view, then 808 ps
across the spine and the router's ready logic, where run 4 took 734. The worst hold
paths run from ``fill_tdata`` through the port skid (``u_fill_router.u_skid.out_data``).
The worst IR drop is still at the spine's west end (88.8, 101.8), under the clock leaves
of ``clk_tap_spine_west``.

Our own scripts on run 5::

   flat timing (make flat-timing, build/measure_top5)
     func  slow  setup -73.3 ps (412 endpoints)   hold -46.0 ps (289), boundary -4.5 ps
     func  typ   setup +136.0 ps                  hold -31.3 ps (181), boundary +4.1 ps
     func  fast  setup +185.2 ps                  hold -25.1 ps (108), boundary -1.7 ps
   scan shift (scripts/scan_shift.py, top with both partitions)
     clk 6,861 flops, ring_clk 1,235 flops, every chain       SCAN SHIFT dru_top: PASS
   B0 (make b0-dru_top, build/measure_top5)
     218 cells added (1.26%), hold buffers 5.5 um2 (0.22%), largest move 8.1 um,
     setup -85.2 ps after (-79.2 before), 19 pins over 120 ps at SS and 13 at FF after

Flat timing's worst hold path is ``fill_tdata[33]`` into ``u_fill_router.u_skid.out_data[33]``
at FF, the same port paths that sign-off reports at -8.6 ps; the two differ in how they
drive the port. Run 4's flat hold was +0.7 ps at FF.

Conclusions
-----------

* Counting the slice's insertion at its registers gains the ``fill_ready`` paths about
  120 ps of skew, but the same count for the front end, whose window has no SRAM branch,
  costs the hold of its paths into the top. The next run keeps the registers' count
  for the slice and returns the front end to the middle of its window.
* The top's ECO needs a full detailed route of its changed nets, or the spare-based
  route of ``signoff help closing``, before it can be installed.
* With the new slice's four pin gaps in the fill and coefficient run,
  ``flow/dru_top/pdn.tcl`` now finds the spine straps from the slice's abstract, a pair
  in every gap of at least 1.4 um. On this run's floorplan it gave 21 straps a column
  where run 5's list had 16, and the grid was built without error in a session of our
  own; it has not been routed.

Not done in this run: a top on the rebuilt partitions, the ``fill_ready`` register stage,
and an ECO that routes clean.
