Slice run 7: rebuilt from its floorplan, hold on the input branch, and the sign-off ECO in flavour swaps
=======================================================================================================

The slice of commit 667513a (``runs/route_partitions_5.rst``) read setup -23.1 ps at SS
and hold -1.2 ps at FF at sign-off. Its repair after global routing had ended at -2.35 ps
setup and -6.3 ps hold on the routes' estimate. ORFS's own extraction of the routed slice
and sign-off's gave the same -23.1 ps on the same path (``u_scale.follow`` into
``u_scale.ones_input[45]``), so the gap lies between the estimate and the routed wires,
not between extractors.

The slice's clock insertion is about 350 ps at SS and 220 ps at FF. The input ports count
from a reference register at the mean arrival, which gets no reconvergence credit against
the capture register: the 5% derating on the whole insertion costs an input path about
35 ps of setup at SS and 20 ps of hold at FF on top of the skew, and the registers behind
``coef_valid`` and ``fill_data`` lie 15 to 20 ps before the mean at SS. Their window
between setup and hold is narrow: ``coef_valid`` into ``u_schedule.incoming[97]`` had
+3.0 ps of setup with one hold buffer and -1.2 ps of hold.

Trials at global routing (scratch stamps; none routed)
-------------------------------------------------------

All on the new floorplan below, at eight threads, judged on the estimate at the end of
the global-routing stage:

::

   repairs after global routing                         setup     hold (estimate)
   setup margin 25 ps (hold repair inside it)           +19.6     -30.5 ps
   the same, then a hold-only round at setup margin 0   -2.95     -30.5 ps (198 cells resized, no buffer)
   setup margin 0, as before                            -2.18     -26.9 ps
   margin 0, then flow/hold_branch.tcl                  -10.72    +0.35 ps (43 buffers, three rounds)

With the larger margin the setup repair sped up the ``coef_valid`` and ``coef_data``
input paths into ``u_schedule.incoming``, and the hold repair then found no room in front
of the endpoint. At margin 0 the new floorplan left the same paths at -26.9 ps: the
short path enters the capture register's AO21 straight from the input buffer, the long
one through the input's fanout tree and a NOR2 into the AO21's other input, and the
repair's buffers go in front of the endpoint, where they delay both.
``flow/hold_branch.tcl`` puts them in front of the AO21's short input instead, which had
101 ps of setup in the scratch reading of the same database. Its first form stopped twice: with
the incremental route opened after the new buffers, ``detailed_placement`` stopped in
the router's callback for a net it did not know (``GlobalRouter::addDirtyNet``); opened
before them, as ``clock_balance.tcl`` does, it ran. Where no pin can carry all the delay
the pin with the most room takes what it can. The setup that the buffers cost is left to
the sign-off ECO below.

The sign-off ECO in flavour swaps (scratch, on the slice of commit 667513a)
----------------------------------------------------------------------------

``flow/eco_vt.tcl`` on a copy of that slice's ``6_0_routed`` with its extraction, four
threads:

1. ``repair_timing -setup -sequence vt_swap`` stopped with a segmentation fault in
   ``GlobalRouter::addDirtyNet`` on the first swap; with a global route opened first it
   ran. It sized one cell up (``AND4x1`` to ``AND4x2``) although only flavour swaps were
   asked for; ``-match_cell_footprint`` and a check that undoes any change that is not a
   flavour swap followed.
2. Setup -23.1 ps to +3.88 ps at SS with 203 swaps, hold unchanged; read again from the
   same extraction after the swaps, the figure stood. The one pin over 160 ps
   (``u_banks.g_macro[3].addr[6]`` at 162.1 ps) went to 152.8 ps with its driver
   ``place7704`` in SL.
3. Holding the hold buffers out of the setup repair left setup at -7.47 ps on the
   ``fill_data`` input paths; with them free, no hold was lost, so they stay free.
4. Hold: the capturing register ``u_schedule.incoming[97]`` in R took ORFS's fast-corner
   figure from -3.03 to -2.19 ps (sign-off read -1.2 ps before); ``input108`` in L would
   give -1.09 ps but leaves 1.26 ps of setup through it, under the 5 ps asked.

In ORFS's session with both corners loaded the fast corner's hold reads 1.8 ps worse than
sign-off's FF run on the same database (-3.05 against -1.2 ps).

The run of record
-----------------

``make abstract-dru_slice`` at eight threads with the flow files of this record's commit
(the stamps of global routing were written again by hand once, after ``flow/flow.mk``
listed ``hold_branch.tcl`` in another order and its paths were held as pins rather than
names, neither of which changes what it does on the slice: every input pin on a timing
path other than the endpoint's belongs to a cell without brackets in its name).

1. Floorplan: two more 2 um gaps in the south-edge pins at 50 and 58 um of the slice
   (``flow/dru_slice/floorplan.mk``), for two more of the top's spine straps
   (``runs/route_dru_top_7.rst``). ``make report-dru_slice``: ``check_floorplan``,
   ``check_slvt`` and ``check_chains`` pass on the placement.
2. Global routing: the first route without overflow; the repairs left setup +0.02 ps and
   hold -26.9 ps at FF on the estimate (``u_schedule.incoming[77]`` from ``coef_valid``);
   ``hold_branch.tcl`` then put 43 buffers on the short inputs in three rounds: setup
   -10.72 ps, hold +0.35 ps on the estimate. 79, 79 and 83 endpoints were under 11 ps in
   the three rounds, most of them with no pin that had room; none of those is under 0 ps.
3. Detailed route: 67 minutes, no violation left.
4. The flow's finish, extracted (the ECO's first figures, ORFS's session with both corners):
   setup -17.75 ps at SS, hold +2.99 ps at FF, two pins over 160 ps.
5. The sign-off ECO (``eco_vt.tcl``): setup +5.19 ps after the setup swaps, the two pins
   cleared by ``place8566`` in SL (161.5 to 155.0 ps), hold -3.46 ps after the setup swaps
   and +1.27 ps after four hold swaps (``u_schedule.incoming[84]`` and ``[82]`` in R,
   ``place10618`` and ``input108`` in L); 70 cells swapped in all, SLVT cells 3,958 to
   4,025.

The first installed ECO wrote its timing session's database, in which the swaps had
dropped the wires of every net on a swapped cell: 153 nets had no wire, and sign-off's
``lvs`` failed with 153 opens (``coef_valid``: ``input108/A`` does not reach the port).
That sign-off run was stopped and not recorded. In a database read with no router
callbacks the same swaps keep every wire (checked on ``coef_valid`` and
``coef_data[97]``), so ``eco_vt_apply.py`` now applies the listed swaps to the base
database in a session of its own and fails if any net's wire length changed;
``tests/cases/check_eco_vt_apply_bad_swap.sh`` shows it refusing a swap to another cell.
The ECO was run again: the same 70 swaps, every wire unchanged.

Sign-off
--------

``make signoff-dru_slice`` (``signoff run signoff/dru_slice.toml -j 6 --record``). The
first whole run had every check passing but ``slack`` and ``electrical``, which failed
only on their pending rows, under which nothing failed any more ("remove the row"); with
the rows removed, the run again:

::

   SIGNOFF PASS dru_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   setup at SS +1.68 ps (func), +2.57 ns (shift); TT +66.9 ps; FF +98.4 ps
   hold  at FF +3.93 ps, TT +13.6 ps, SS +27.6 ps (both modes)
   port skew 20.7 ps, clock-pin slew 51.5 ps, IR 0.48%, power 105.9 mW (SRAMs 89.8 mW)
   cells 40,667 placed, cell area 6,601.0 um2, wire 316,676 um

The project's own checks on the same database (``make own-checks-dru_slice sram-lead``):
scan shift PASS through both chains; SLVT 5.1% of 40,667 cells; ``check_floorplan`` PASS
(utilization 55.8% of the placeable area); ``check_chains`` PASS (7,165 flops in two
chains); SRAM clock lead 70.4 ps at FF and 151.6 ps at SS.

Not run on this slice: its B0 ECO, and the top on its views (top run 11 was started on
the views of the first installed ECO and read the repaired ones from its global route
on, ``runs/route_dru_top_7.rst``).
