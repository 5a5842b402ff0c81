The partitions' ECOs routed whole: the slice's sign-off ECO, and B0 on both partitions
=====================================================================================

Both ECOs of ``runs/route_partitions_5.rst`` stopped in their routes, with 12 to 14
markers on the slice and 14 on the front end that no pass cleared: shorts and end-of-line
keep-outs against wires that the partial route did not let the router move. Both scripts
now have ``ECO_REROUTE = all`` (commit 25d0303, ``flow/eco_rounds.tcl``): every net
loses its wire and keeps its guides, and the whole level is routed again as the flow's own
detailed route was, with its pass limit and antenna repair.

The partitions themselves are those of commit 667513a (``runs/route_partitions_5.rst``);
neither was rebuilt.

Slice: the sign-off ECO (scratch, not installed)
------------------------------------------------

Run in a scratch folder under ``/var/cache`` on a copy of the slice's ``6_0_routed``, at
eight threads, as ``make eco-dru_slice`` would with the slice in ``FLOW_ECO_LEVELS``.

1. Commit 25d0303. The repairs reached setup +2.2 ps at SS and hold +6.6 ps at FF with no
   transition over, and the whole route ended clean in 50 minutes (20,356 markers after
   the first pass, then 4,770, 3,764, 226, 24, 0). Extracted after the route: setup
   -22.0 ps at SS, hold +6.5 ps at FF, 18 pins over the limit. The log shows why:
   ``EST-0027 no estimated parasitics. Using wire load models.`` The script had read the
   SPEF without setting up the estimator, so every net that the repairs changed was timed
   on wire-load models, and the +2.2 ps of ``runs/route_partitions_5.rst`` was never a
   routed figure either.
2. With ``estimate_parasitics -placement`` before the SPEF (as ``eco/eco.tcl`` has it):
   the first repair stopped with ``EST-0104`` (inconsistent parasitics), since the fillers
   came out after the estimator was set up.
3. Fillers out first (commit 8dbfeec): ``repair_design`` found 153 pins over its margin
   and inserted 152 buffers; the setup repair took the worst path (``u_scale.ones_input``)
   from -23.1 ps to -7.5 ps and then stalled on ``u_fill.g_entry[3].data[67]``, the
   ``fill_data`` input paths that carry hold buffers, and stopped with ``GRT-0703`` (no
   routing segment at a pin's position).

The setup repair cannot close the input paths: their budget is 30% of the period, and
their hold buffers are what makes their hold. ``FLOW_ECO_LEVELS`` stays empty and the
slice's layout of record is its flow finish. ``GRT-0703`` is the resizer taking the
parasitics of the nets it changes from the global router while an incremental global
route is open; the script now runs its repairs with none open and gives the level a fresh
global route after them (``runs/route_dru_top_6.rst``), not yet tried on the slice.

Front end: B0 (``make b0-eco-dru_frontend``, build/flow, four threads)
---------------------------------------------------------------------

1. Commit 25d0303 with every A0 cell free to give way within the bound: 168 cells found no
   room (``DPL-0036``), and the fallback legalization overlapped 94 cells
   (``DPL-0033``). Stopped.
2. Commit 25d0303 as landed: the resized cells first, with every other cell locked: one of
   47 (``_42822_``) found no room within 12 sites and a row; the A0 cells within 3 um of it
   (190) were then free within the same bound, and one of them gave way. Every net was
   routed again: 34,553 nets, 0 violations. ``b0 after`` (the script's own extraction):
   setup +1.98 ps at SS, hold +3.78 ps at FF, no pin over the limit.

``make b0-check-dru_frontend`` (``scripts/b0_check.tcl``)::

   A0 instances                 35,374
   cells added                  502, 1.42% of instances (< 3%)
   cells resized                47
   A0 cells removed             0
   hold buffers                 20, 1.46 um2, 0.02% of cell area (< 8%)
   largest move of an A0 cell   0.918 um (_40342_) (<= 1.0 um)
   SLVT share after             10.9% of 35,876 cells
   b0_check: PASS

``make signoff-b0-dru_frontend`` ran twice: the first run passed every check but
``record``, since the make rule expanded ``SIGNOFF_RECORD`` before the Makefile set it and
so ran without ``--record`` (fixed in commit 1e4cca3); the second, with ``--record``::

   SIGNOFF PASS dru_frontend-b0: 28 passed; not applicable: macros, antenna, rebuilt,
   levels, faults, record

   B0 figures (eco/dru_frontend.func.sdc: hold uncertainty 10 ps, transitions 120 ps)
                       A0 finish (eco before)     B0 (sign-off)
   setup WNS at SS     +0.30 ps                   +1.98 ps (TT +84.9, FF +124.7)
   hold WNS at FF      +2.91 ps                   +3.78 ps (SS +21.5, TT +12.9)
   pins over 120 ps    121 at SS                  0
   IR drop             0.24%                      0.24%
   cells_moved (frozen figures)                   16; nets_rerouted 19,085

The "before" figures are the ECO's own, on A0's SPEF with the B0 constraints; A0's own
sign-off read setup +1.2 ps and hold +8.0 ps at 5 ps of hold uncertainty.

Slice: B0 (``make b0-eco-dru_slice``, build/flow, eight threads)
---------------------------------------------------------------

1. Commit 1e4cca3's predecessor: 1,164 cells added and 297 resized; 10 resized cells
   found no room with their neighbours locked, and with the 1,699 A0 cells near them free,
   29 found none; the script then undid only the resizes among the 29 and stopped on the
   rest. The fallback now undoes the resizes of the cells that failed in either attempt
   and legalizes the others alone again (commit 1e4cca3).
2. Commit 1e4cca3: the repairs took 779 pins over the B0 limit to 5 (1,123 buffers in
   801 nets) and setup to +2.4 ps at SS on the estimate, and left hold at -8.1 ps at FF on
   ``coef_valid`` into ``u_schedule.incoming[97]`` (``RSZ-0064``: the input path has no
   setup room for a hold buffer; A0 reads -1.2 ps there at 5 ps of uncertainty). 1,164
   cells added, 297 resized; 10 resizes undone after both legalization attempts failed
   on them; the whole route ended clean (39,291 nets). ``b0 after``: setup -27.8 ps at
   SS, hold -6.0 ps at FF, 5 transitions. ORFS's report step then stopped on
   ``PSM-0069``: 78 cells had their VDD pin on no rail. The failed legalization attempts
   had moved some cells to the next row, and putting them back restored their location
   but not their orientation, so they stood flipped. The script now restores the
   orientation too (after commit 1e4cca3). The rerun had not finished when these records
   were written; the slice's B0 is neither measured by sign-off nor signed off.

The whole reroute costs what the repairs gained: on the slice's sign-off ECO (try 1)
and on the top (``runs/route_dru_top_6.rst``) the routed and extracted setup came out 24
and 62 ps worse than the repairs' own estimate, since every wire, the clock's too, is
laid again. A route of the changed nets alone keeps the rest of the level as it was, but
has not yet routed clean.
