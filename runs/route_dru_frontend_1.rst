Front end to GDS, run 1
=======================

The front end went from synthesis to GDS in one flow run of commit 23e870e (started
05:50, GDS written at 07:20 on seven threads), and then through a whole sign-off run
(``signoff run signoff/dru_frontend.toml --record``, 12.7 minutes).

The flow's own figures on the way::

   after the tree, before repair      setup -55.1 ps, 89 endpoints; hold -35.0 ps, 519 endpoints
   after the pre-route repair         setup   0.0 ps; hold +11.0 ps (871 hold buffers, +1.1% area)
   global routing                     M2 40%, M3 49%, M4 10%, M5 15% of the derated tracks, no overflow
   after the post-route repair        setup  -8.8 ps (u_map.g_scaled[0].level_y[14]); hold +11.0 ps
   detailed routing                   12,030 violations after the first pass, 1,671, 1,266, 21, 1, 0

Sign-off read the routed layout with its own extraction::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst coef_data[31] 0.1611 ns (at most 0.16)
         fail slew/shift/SS: 1 pins over; worst coef_data[31] 0.1611 ns (at most 0.16)
   FAIL  slack        29 of 30 items passed
         fail setup/func/SS: -0.000722 ns (at least 0), query_data[46] to skid_data[46]$_DFF_P_/D
   SIGNOFF FAIL dru_frontend (not signed off): 23 passed; failed: slack, electrical; open: mutants

Every other check passed, among them bench, gatesim, coverage, equiv, rtl, crossings,
clocks, sdc, constrained, exceptions, routing, drc, lvs, grid, power and ir. The figures
are in ``runs/signoff.csv`` (setup slack -0.7 ps, hold slack +5.7 ps, 6,179 um2 of cells,
186,930 um of wire, 6.95 mW). Mutants stay open as the tool fault listed in
``signoff/pending``.

Our own checks on the same database: the scan shift simulation passed both chains (7,693
flops on ``clk``, 412 on ``ring_clk``, ``scripts/scan_shift.py``), and the B0 measurement
(``make b0-dru_frontend``) read setup -0.7 ps, hold +0.7 ps at FF with 10 ps of
uncertainty in func and +3.3 ps in shift, and 102 pins over 120 ps at SS (worst 161 ps).
Its repair step stopped on ``[ERROR EST-0104] inconsistent parasitics state`` in both
rounds, so it added nothing and the B0 size is not measured yet.

The two misses are small enough for an ECO on the routed database: a larger driver for
``coef_data[31]`` and for the input path of ``query_data[46]``. That ECO is not written
yet. Note that the stamps of this run were later made stale by changes to
``flow/grt_pre.tcl`` (the 18% layer adjustment and the held SRAM nets, which this run
did not have), and a clean rebuild of the front end will route with them.
