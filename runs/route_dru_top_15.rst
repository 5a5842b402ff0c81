Top: named edits ahead of the swaps (port skew and transitions)
===============================================================

The top of ``runs/route_dru_top_14.rst`` failed sign-off on one port register's clock
(``u_query_in.done``, 66.9 ps after the port registers' mean of 671 ps at SS, against
45.45 ps) and read three data pins over 160 ps. What was read on its routed finish (flow's
extraction, ``base/6_final``, OpenSTA in scratch sessions):

- ``u_query_in.done``, ``u_result_merge.turn[1]`` and ``u_resets.core_reset_stage[1]``
  (x = 259 to 265 um, in the spine) hang on ``clkbuf_reach_2``, a reach buffer of
  ``flow/clock_trunk.tcl`` for sinks of ``clknet_leaf_16_clk_tap_spine_east_net``, whose leaf
  buffer stands at x = 368.6 um. The reach buffer is fed from that leaf's input net, driven
  by the east spine's level-one buffer at x = 387 um, so its input is at the end of 126 um of
  wire: 125 ps of slew there, and the three registers at 737.8 to 737.9 ps at SS. The
  nearest leaf buffer, ``clkbuf_leaf_49_clk_tap_spine_west_net`` at (224.9, 104.6) um,
  36 um away, clocks its 17 registers at 679.4 to 682.7 ps.
- ``wire11611/A`` (161.8 ps) is the far end of a 194 um net over ``u_slice0`` from
  ``wire11612`` (BUFx4f, SL after the swaps) in the spine's column; no row lies between.
- ``place8233/A`` (160.7 ps) is one of three loads of ``place8234`` (BUFx5, SL), with the
  two slices' ``fill_data[174]`` pins.
- ``input440/A`` (169.1 ps) is the input buffer of ``scan_in[3]``, placed at y = 114.75 um
  beside ``u_slice2``'s pin, 98 um down the spine's column from its port at the north edge.

Swapped on the routed parasitics (the wires unchanged), BUFx12f (L) took ``wire11611/A`` to
135.4 ps and ``place8233/A`` to 138.7 ps; BUFx6f and BUFx8 left them at 146 and 140 ps and
152 and 144 ps.

The edits (``flow/eco_edits.tcl``, ``FLOW_ECO_EDIT_*_dru_top`` in ``flow/flow.mk``): the
three sinks of ``clkbuf_reach_2`` move to ``clkbuf_leaf_49``'s net and the reach buffer
goes; ``wire11612`` and ``place8234`` become BUFx12f; ``input440`` becomes BUFx4f beside
its port. Only the eight nets of these cells are routed again, every other net holding its
wires; the swaps (``flow/eco_vt.tcl``) follow as before. Two trials, run by hand with the
recipe's commands as scratch variants of the top at eight threads:

::

   trial                         first        second
   global-route adjustments      M6 0, M7 0   as first, M2 0.9, M3 0.6
   route of the 8 nets           0 markers    0 markers
   net8233 on M2 / M6            96 / 0 um    0 / 97 um
   place8233/A                   176.8 ps     49.6 ps
   wire11611/A                   135.4 ps     135.4 ps
   input440/A                    15.9 ps      15.9 ps
   the three registers at SS     690.0 ps     685.8 ps
   swaps                         8 cells      8 cells
   setup at SS, hold at FF       +14.96, +5.29 ps   +14.96, +5.33 ps
   pins over 150 ps              10           9, the highest wire11594/A at 159.97 ps

In the first trial the edits' global route put the rerouted ``net8233`` 96 um on M2, where
the flow's route had it 78 um on M6: 5,540 ohm against 2,627. The second derates M2 and M3
in the edits' global route only, which is the setting of record
(``FLOW_ECO_EDIT_LAYERS_dru_top``).

Sign-off of the second trial
----------------------------

A whole ``signoff run`` (seven jobs, commit 5022e06) on a copy of the second trial's finish
(``do-gds`` run on it, the views folder given with ``-D views``): ``SIGNOFF FAIL dru_top``,
27 passed. The clocks check passed (16 of 16), so the port skew is mended, and electrical
passed. It failed slack on one path, ``scan_in[3]`` into ``u_slice2/scan_in[0]``, hold at FF
-1.24 ps in both modes: with ``input440`` as a BUFx4f (RVT after the swaps) beside its port,
the path is the port, 15.5 ps of that buffer and 6.7 ps of wire, where the swaps' estimate
had read +6.25 ps. It failed levels as well, since the slice's GDS had been written again
(``runs/route_partitions_15.rst``) and no slice run had yet judged it. The run's figures are
in ``runs/signoff.csv`` as that run wrote them, and were then overwritten by the run below.

So ``input440`` takes BUFx2 in RVT (``FLOW_ECO_EDIT_TO_PORT_dru_top``, commit 0e5c97b), and
the ECO stage ran through make (``make eco-dru_top``, eight threads): its route ended
clean after four passes, the swaps took 6 cells (2 for transitions, 4 for hold), and on the
flow's extraction the path reads +12.33 ps at FF, setup +14.96 ps at SS, hold +5.33 ps at
FF, no data pin over 160 ps (the highest ``wire11594/A`` at 159.97 ps), the three
registers at 685.8 ps at SS, and ``u_slice2/scan_in[0]`` at 87.9 ps.

Our own checks on this top: scan shift through all six chains, SLVT 7.3%, floorplan and
chains (2,383 scan flops, none missed) pass. Flat timing across the hierarchy on the three
A0 layouts (``make flat-timing``) passes: func setup +6.4 ps at SS, hold +20.8, +14.2 and
+5.2 ps at SS, TT and FF; shift hold +5.3 ps at FF.

Sign-off
--------

The whole ``signoff run`` of this top (``make signoff-dru_top``, six jobs, commit 0e5c97b)::

   FAIL  levels       1 of 2 items passed
         fail dru_slice: no run of its own has judged this GDS
   SIGNOFF FAIL dru_top (not signed off): 28 passed; failed: levels

Every other check passed: slack (setup +29.2 ps at SS on ``fill_tvalid`` into
``u_query_in.fill_count[7]``, hold +1.25 ps at FF on ``fill_tdata[225]``), clocks (port
skew 41.1 ps at SS against 45.45 ps, on ``u_query_in.u_skid.spare_data[46]`` at 629.1 ps
against a mean of 670.2 ps; clock-pin slew 40.1 ps at TT), electrical (no pin over 160 ps,
the highest ``wire11594/A`` at 160.0 ps at SS), drc, lvs, ir, equiv, mutants and the bench.

The levels failure is one of order: this run started while the slice's own whole run
(``runs/route_partitions_15.rst``), on the slice GDS that the ECO stage had written again,
was still going. After both had ended, ``signoff run --only levels`` (its own ``--out``,
no sign-off) passed, 2 of 2. Because levels found no judging run of the slice, this run
counted no power of the partitions: its power is 15.05 mW, the top's own cells, against
442.2 mW in ``runs/route_dru_top_14.rst``, and its IR drop (0.73% on VDD, 0.85% on VSS)
leaves the partitions' currents out. Its power and IR figures are therefore not those of
the block.

The second whole run of the same top (``make signoff-dru_top``, seven jobs, commit c825f20
with the pending row ``dru_top:levels`` taken out; no other sign-off run going, and no
stage of any level rebuilt: make wrote the partitions' views again, with the same content,
since the fresh checkout gave ``flow/abstract.tcl`` a new date)::

   PASS  slack        36 of 36 items passed, 1540 s
   PASS  power        4 of 4 items passed, 1756 s
         note: each dru_slice counts with the 106.8 mW of its own run
         note: each dru_frontend counts with the 7.023 mW of its own run
   PASS  clocks       16 of 16 items passed, 1833 s
   PASS  ir           2 of 2 items passed, 2010 s
   PASS  drc          3 of 3 items passed, 3602 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS dru_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +29.2 ps at SS, hold +1.25 ps at FF, port skew 41.1 ps, clock-pin slew
40.1 ps, power 442.1 mW with the partitions (434.1 mW of it in the SRAMs), IR drop 1.46% on
VDD and 1.52% on VSS (10.6 mV), 16,250 placed cells, 167,728 cells over all levels.
