Partitions signed off on their flow finish
==========================================

The slice and the front end rebuilt by ``make`` at commit 97a4616
(``runs/route_partitions_2.rst``) had gone on to the sign-off ECO, whose detailed route
left the front end with two shorts and the slice with 19,289 markers after its first
pass. At commit 2830f8e no level gets the ECO (``FLOW_ECO_LEVELS`` is empty in
``flow/flow.mk``), and a level's ``6_final`` is its flow finish. ``make -j2 SIGNOFF_JOBS=3
signoff-dru_slice signoff-dru_frontend`` copied each flow finish into ``6_final``, wrote
the partition views from it (one session a corner) and ran the whole sign-off on each,
side by side with the top's run 6 (``runs/route_dru_top_5.rst``). No stage before the
finish ran again: the layouts are those of ``runs/route_partitions_2.rst`` (slice
detailed routing 3 h 17 min at four threads, 0 violations; front end 1 h 52 min).

Front end
---------

``signoff run signoff/dru_frontend.toml -j 3 -D views=build/flow/results/asap7 --record``::

   slack        setup +0.5 ps at SS, hold +6.4 ps at FF (func and shift)
   electrical   coef_data[31] at 160 ps at SS in both modes, at the limit (open)
   ir           0.24% static drop
   lvs, drc, routing, equiv, clocks, bench, gatesim, mutants and the rest: pass
   SIGNOFF OPEN dru_frontend (not signed off): 25 passed; open: electrical

A first run of the same layout read FAIL on lvs and routing only because the pending rows
of the ECO's two shorts were still listed ("nothing fails under the pending row"); they
were removed and the run repeated.

Slice
-----

``signoff run signoff/dru_slice.toml -j 3 -D views=build/flow/results/asap7 --record``::

   slack        setup -68.0 ps at SS in func, 120 of 14,768 endpoints
                (u_datapath.levels[2] to u_datapath.digits[174], the divider);
                hold -3.3 ps at FF, 4 endpoints (fill_data[222] into u_fill.g_entry[2].data[222])
   electrical   230 pins over 160 ps at SS (worst sram_clk_buf_0/A at 335.1 ps, the SRAM
                clock branch), 95 at TT, 76 at FF (worst u_banks.g_macro[2].wdata[29]/CLK
                at 311.2 ps), both modes
   clocks       clock-pin slew 311.2 ps at TT at 2 of 7,017 pins, against 60 ps
   ir           0.64% static drop
   lvs, drc, routing, equiv, bench, gatesim, mutants and the rest: pass
   SIGNOFF FAIL dru_slice (not signed off): 23 passed; failed: structure, clocks;
   open: slack, electrical

``structure`` failed on a stale pending row (``fill_user[8]`` and ``[9]`` are listed under
``[[allow]]``, and nothing fails under the row), which was removed, and ``clocks`` got a
pending row. The repeated run (``make SIGNOFF_JOBS=3 signoff-dru_slice``, same layout)
gave the same figures and::

   SIGNOFF OPEN dru_slice (not signed off): 24 passed; open: slack, clocks, electrical

The B0 measurement on each flow finish (``make b0-LEVEL``)::

   level       cells added        hold-buffer area   largest move   setup after   over 120 ps after
   front end   24 (0.07%)         0 um2 (0%)         1.62 um        +0.5 ps       26 pins SS (160 ps), none FF
   slice       258 (0.61%)        1.5 um2 (0.02%)    3.02 um        -48.5 ps      376 pins SS (335 ps), 125 FF (310 ps)

Both meet the count and area bars and miss the move and the 120 ps transition; the slice
also misses setup, as before the repair (-68.0 ps).

The two clock pins over the limit hang on ``clknet_leaf_25_clk_regs``: one BUFx24 drives
ten bank registers (write enables, chip enables, an address and a data bit) of six SRAMs
across the slice. The old slice of commit f88ee30 passed ``clocks``; the rebuild's new pin
gaps (commit cac64b7) moved its floorplan, and the tree builder clustered these registers
into one leaf.

The views that the top's run 6 read are these flow finishes: the slice's clock tree paths
are 131.9 to 399.5 ps at SS and 114.0 to 309.3 ps at FF (f88ee30: 119.9 to 337.9 and
102.7 to 246.2), the front end's 203.3 to 282.5 ps at SS and 132.5 to 189.8 ps at FF.

Next: the ECO of ``runs/eco_route_1.rst`` on both partitions, the slice's divider and its
bank registers' leaf.
