Integration notes
=================

Mordenite-DRU is delivered as one hard block, ``dru_top``, 467.35 x 212.5 um, with its
front end (``u_frontend``) and four slices (``u_slice0`` to ``u_slice3``) inside as
hardened partitions. The accelerator places eight copies between the on-chip buffer
(west) and the matrix engine (east). This page covers what the parent design needs from
us and what it must provide. The ports, stream formats and register map are in the
interface page (``doc/interface.rst``).

Views
-----

``make handoff`` builds the views of every level into ``build/handoff/LEVEL/`` from the
flow's final results of that level. The rules are in ``flow/handoff.mk``, and each level
can be built alone (``make handoff-dru_top``). Every session runs at two threads
(``HANDOFF_CORES``) in a work folder of its own under ``build/handoff/work``, so nothing
is written into the flow's build.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made from
   * - ``LEVEL.gds``
     - layout
     - ``6_final.gds``
   * - ``LEVEL.lef``
     - abstract, every obstruction widened to the outline
     - ``flow/abstract.tcl``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
     - ``flow/abstract.tcl``, one corner a session
   * - ``LEVEL.v``
     - final netlist, without physical-only cells
     - ``6_final.v``
   * - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - parasitics of the level's own nets
     - ``scripts/handoff_spef.tcl`` (``extract_parasitics``)
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, resolved on the final layout
     - ``scripts/handoff_sdc.tcl``
   * - ``LEVEL_scan_chains.txt``
     - the flops of every scan chain in order
     - ``scan_chains.txt`` of the flow
   * - ``SOURCE``, ``SHA256SUMS``
     - the results folder and commit the views came from, and a checksum of each file
     - ``flow/handoff.mk``

The corners are those of the platform's libraries:

.. list-table::
   :header-rows: 1

   * - view
     - corner
     - supply
     - temperature
   * - ``slow``
     - SS
     - 0.63 V
     - 100 C
   * - ``typ``
     - TT
     - 0.70 V
     - 25 C
   * - ``fast``
     - FF
     - 0.77 V
     - 0 C

The partitions' LEF and Liberty files are copied from the flow, since they are the views
that the top was built and signed off with. The top had no views of its own, so
``flow/handoff.mk`` writes them the same way: ``flow/abstract.tcl`` on the final database
and its extracted parasitics, one corner a session, from the functional SDC with its
``set_driving_cell`` line taken out. With several corners loaded, the fast model would
take the slow clock-to-output, and a driving cell would be counted into every arc. The
``clk`` and ``ring_clk`` pins of each model carry the tree's insertion delay as
``min_clock_tree_path`` and ``max_clock_tree_path``, which the parent's tree must balance
against.

ASAP7 has one set of extraction rules (``rcx_patterns.rules``), so the three SPEF files
of a level hold the same extraction under three corner names. They equal the flow's own
``6_final.spef`` apart from the date line. The SPEF of the top covers the top's own nets.
A flat analysis reads each partition's SPEF for every copy of it.

The SDC files in ``constraints/`` count port budgets from the mean clock arrival at the
registers (``at_mean_arrival``), which only a session with the built tree can resolve. The
hand-off SDC of each mode is that file read on the final layout and written back by
``write_sdc``, so that every port delay names its reference register pin and the file
reads without our sign-off scripts.

Note that the views follow whatever the results folder holds. ``SOURCE`` names the folder
and the commit, which carries ``-dirty`` when the working tree had changes. The figures on
this page are those of the layouts named under Sign-off status below.

Pins and placement
------------------

The block routes on M1 to M7, and its LEF obstructs every one of those layers over the
whole outline, so the parent may route over it on M8 and above. Stream pins are on the
west and east edges on M4 and the rest on the north edge on M5, over the channels either
side of the front end, because the partitions leave no M5 above them.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
     - span (um)
     - layer
     - clock
     - outside budget (ps)
   * - query stream
     - ``query_tdata[127:0]``, ``query_tvalid``, ``query_tlast``, ``query_tready``
     - west
     - y 39.9 to 117.5
     - M4
     - ``clk``
     - 365
   * - fill stream
     - ``fill_tdata[255:0]``, ``fill_tuser[10:0]``, ``fill_tvalid``, ``fill_tready``
     - west
     - y 89.4 to 126.2
     - M4
     - ``clk``
     - 455
   * - result stream
     - ``result_tdata[127:0]``, ``result_tuser[2:0]``, ``result_tvalid``, ``result_tlast``,
       ``result_tready``
     - east
     - y 101.0 to 113.8
     - M4
     - ``clk``
     - 365
   * - clocks, resets, scan enable
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, ``scan_en``
     - north
     - x 7.1 to 7.5
     - M5
     - see Clocks and Resets
     - 365 (``scan_en``)
   * - register ring
     - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_last``, ``ring_in_ready``,
       ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_last``, ``ring_out_ready``
     - north
     - x 57.0 to 63.0
     - M5
     - ``ring_clk``
     - 4,000
   * - scan chains
     - ``scan_in[5:0]``, ``scan_out[5:0]``
     - north
     - x 57.0 to 63.0
     - M5
     - ``clk`` (chains 0 to 4), ``ring_clk`` (chain 5)
     - 365, and 4,000 for chain 5

The pin regions of ``flow/dru_top/pins.tcl`` take a whole edge for each stream, and the
pin placer interleaved the query and fill pins between y = 89.4 and 117.5 um. Every pin
with its layer and centre, edge by edge, is in ``doc/handoff/pins_dru_top.csv``, and the
partitions' in ``pins_dru_slice.csv`` and ``pins_dru_frontend.csv``.
``scripts/handoff_pins.py`` writes them from each level's final DEF and fails when a pin
lies outside its region in ``pins.tcl`` or in a span that ``PLACE_PINS_ARGS`` excludes.
``make handoff-docs`` writes the pin and budget files of ``doc/handoff`` again, and
``make handoff-check`` fails where the committed files differ from what the generators give.
``make handoff-cases`` shows each of these checks failing on a spoiled input
(``tests/cases/handoff_*``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - scan shift
     - uncertainty (setup, hold)
   * - ``clk``
     - 909 ps (1.1 GHz)
     - 10 ns
     - 27 ps, 5 ps
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns
     - 27 ps, 5 ps

Cells and nets carry 5% early and late derates, and the SRAM 10%. The two clocks meet only
through the ring's request and acknowledge handshake, whose data is stable whenever it is
read. Every crossing therefore keeps a ``set_max_delay -ignore_clock_latency`` bound of
909 ps, and its hold check is cut. The parent need not relate the two clocks.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low. Each must be
held low for at least 40 ns, four ``ring_clk`` cycles (interface page, Resets, and design
review R8). ``dru_top_resets`` synchronizes each pin into both clocks with
``dru_reset_sync``, three flops that set at once when the pin falls and clear one stage a
cycle after it rises. Two plain flops follow each synchronizer, and their output is the
reset of the top's own logic and of every partition, so all of them leave reset in the
same cycle. The front end and the slices register ``core_reset`` and
``ring_reset_core`` once more before they fan out.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - from
     - released at
     - used by
   * - ``core_reset``
     - ``clk``
     - ``rst_n``
     - 5th edge
     - the top's core logic, and the partitions' after their own stage (6th edge)
   * - ``core_reset_ring``
     - ``ring_clk``
     - ``rst_n``
     - 5th edge
     - the ring side of every crossing
   * - ``ring_reset``
     - ``ring_clk``
     - ``ring_rst_n``
     - 5th edge
     - the ring nodes and registers of every level
   * - ``ring_reset_core``
     - ``clk``
     - ``ring_rst_n``
     - 5th edge
     - the core side of every crossing, in the partitions after their own stage (6th edge)

The edges count from the pin's rise in the reset's own clock: the synchronizer clears at
the 3rd and the two flops pass it on by the 5th. ``fill_tready`` then rises at the 6th
``clk`` edge after ``rst_n`` and ``ring_in_ready`` at the 6th ``ring_clk`` edge after
``ring_rst_n``, as the testbench checks.

``query_tready`` rises only after the front end has loaded its configuration from the ring
registers. The load starts once the ring is out of reset, so ``query_tready`` rises within
100 ns of ``rst_n`` when ``ring_rst_n`` is already high. We therefore release
``ring_rst_n`` before or together with ``rst_n``. Both sides of every crossing reset on
both pins, so a release in the other order is safe and only delays the first query.

``rst_n`` is the ARESETn of the query, fill and result streams, so their partners must be
reset with it. ``ring_rst_n`` must also reset the ring's master and the receiver of
``ring_out``. In scan shift both pins are held at 1. Each pin reset reaches only its
synchronizers, so in functional mode it is bounded at 909 ps from the pin with the clock
latency ignored, and it has no hold or removal check.

Port budgets
------------

Budgets count from the mean arrival of the clock at the block's registers. The outside
maximum is the part of the period that the parent may use. An input may change no earlier
than the mean clock arrival after the edge (the minimum of 0), and an output may not be
taken earlier. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every output
with a 10 fF load, and transitions are limited to 160 ps. The top's figures (365 ps for the
query and result streams and chains 0 to 4, 455 ps for the fill stream, 4 ns on
``ring_clk``) are the specification's port budgets, which ``signoff/dru_top.limits.toml``
holds. In scan shift the same figures stand against a 10 ns clock.

The tables below are generated by ``scripts/handoff_budgets.tcl`` from the SDC of each
mode. It fails on a port that has no budget in a mode and on a name that matches no port.

.. include:: handoff/budgets_dru_top.rst

Each partition gives 70% of the period to the far side of every boundary path
(``boundary_share`` in its SDC): 636.3 ps of the 909 ps ``clk`` period and 7 ns of the
10 ns ``ring_clk`` period, which leaves 272.7 ps and 3 ns inside. Every partition input is
registered in its first stage and every output comes from a flop, so each path across the
top runs from flop to flop. ``doc/handoff/budgets_dru_slice.rst`` and
``budgets_dru_frontend.rst`` give the partitions' budgets by port group and mode.

Power
-----

The top's supply pins are its M7 straps, VDD and VSS, 0.544 um wide and 10.8 um apart for
each net, 43 of each across the die and running its whole height. M6 straps at 5.4 um lie
below them, and a macro grid joins the partitions' M5 straps to M6
(``flow/dru_top/pdn.tcl``). ``pins_dru_top.csv`` lists every strap.

The static drop budget is 3% per rail: 1% inside the front end and each slice, and 2% in
the top (``ir_drop_pct`` in ``signoff/*.limits.toml``). The parent feeds the block where
its M8 straps cross the block's M7 straps, every 20 um in both directions (design review
R11), and the top's sign-off takes exactly those points as its sources
(``signoff/dru_top.sources.toml``, written by ``scripts/power_sources.py`` from the routed
top and checked against it before each run). A partition's sign-off feeds it over its own
top straps. The figures below are those of whole runs with the partitions' power counted;
the top's is that of the layout of ``runs/route_dru_top_14.rst``, since the run of the
current top (``runs/route_dru_top_15.rst``) counted no partition power (``dru_top:levels``):

.. list-table::
   :header-rows: 1

   * - level
     - static drop
     - limit
     - record
   * - ``dru_frontend``
     - 0.24%
     - 1%
     - ``runs/route_partitions_12.rst``
   * - ``dru_slice``
     - 0.48%
     - 1%
     - ``runs/route_partitions_15.rst``
   * - ``dru_top``
     - 1.52%
     - 2%
     - ``runs/route_dru_top_14.rst``

SRAM model
----------

Each slice holds 16 ``fakeram7_256x32`` macros, 64 in the block. The macro has only a
typical Liberty view (218 ps clock to output, 50 ps setup and hold), which serves at every
corner, so every SRAM timing and power figure is an estimate. Sign-off derates the macro by
10% early and late, against 5% for the cells, and counts each macro as 2.5 mW
(``macro_mw`` in ``signoff/dru_slice.limits.toml``). The slices' slow and fast views
therefore contain SRAM paths timed from the typical model with that derate.

B0 revision
-----------

B0 keeps the logic of the base revision and is repaired for a hold uncertainty of 10 ps
instead of 5 and a maximum transition of 120 ps instead of 160. It only adds and resizes
cells, moves none by more than 1 um, and keeps the pins and the clock tree. The
base flow already repairs hold to 16 ps and transitions to 120 ps (``flow/common.mk``) to
leave room for it.

A B0 revision is handed off from its own results folder with
``make handoff HANDOFF_VARIANT=FOLDER HANDOFF_CONSTRAINTS=DIR``, where ``DIR`` holds the
B0 SDC files, and its views go to ``build/handoff/FOLDER/LEVEL``. Its scan chain lists
are the base flow's, since B0 keeps every flop and the order of every chain.
``make handoff-check HANDOFF_VARIANT=FOLDER`` compares its pins with ``doc/handoff``, which must pass, since B0
keeps every pin.

B0's limit is on data transitions. The front end's B0 SDC files hold every pin to 120 ps;
the slice's and the top's hold the clocks' data paths to it, since their frozen trees have
pins over 120 ps (``eco/README.rst``).

Of B0, the front end's and the slice's are of record on the current A0 layouts
(``SIGNOFF PASS dru_frontend-b0``, ``runs/route_partitions_13.rst``; ``SIGNOFF PASS
dru_slice-b0``, ``runs/route_partitions_16.rst``), and their B0 hand-offs build. The top's
B0 ECO stopped on one routing marker at the edge of ``u_slice1``
(``runs/route_dru_top_16.rst``), so a B0 hand-off of the top is not available.

Scan
----

The block has six chains, and none mixes the two clocks, so no lockup latches are
needed. From ``scan_in`` to ``scan_out`` they run as follows (``SCAN_CHAINS`` in
``flow/dru_top/config.mk``):

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, from ``scan_in`` to ``scan_out``
   * - 0
     - ``clk``
     - ``u_frontend`` chain 0, then the top's own ``clk`` flops
   * - 1 to 4
     - ``clk``
     - ``u_slice0`` to ``u_slice3`` chain 0
   * - 5
     - ``ring_clk``
     - chain 1 of ``u_frontend``, ``u_slice0``, ``u_slice1``, ``u_slice2`` and ``u_slice3``,
       then the top's own ``ring_clk`` flops

Each level's ``LEVEL_scan_chains.txt`` lists its own flops in order, chain by chain, and
the top's numbers its two segments 0 (in chain 0) and 1 (in chain 5). The reset
synchronizers keep their asynchronous flops and are on no chain. Every scan flop has only
an inverted output, so a chain of n flops returns its input inverted when n is odd. In
shift mode ``scan_en`` is 1, both clocks run at 100 MHz, and ``rst_n`` and ``ring_rst_n``
are held at 1.

Configuration after reset
-------------------------

The host loads the feature window over the fill stream, writes ``GEOMETRY[0..3]`` of the
front end (node 1) over the ring, writes ``CONTROL.SYNC`` and waits until ``STATE.BUSY``
reads 0. Queries can then be sent. To move the window later the host repeats the ring
sequence between queries.

Sign-off status
---------------

Each verdict below comes from a whole ``signoff run`` of the level, recorded in
``runs/signoff.csv``, and every open item has its row in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - layout and record
   * - ``dru_slice``
     - SIGNOFF PASS
     - commit 0e5c97b (``runs/route_partitions_15.rst``, the layout of
       ``runs/route_partitions_14.rst`` with its guides kept): setup +11.4 ps at SS, hold
       +5.2 ps at FF, IR 0.48%
   * - ``dru_slice-b0``
     - SIGNOFF PASS
     - commit 0e5c97b (``runs/route_partitions_15.rst``): setup +9.3 ps at SS, hold +3.1 ps
       at FF with B0's 10 ps, 1.01% cells added
   * - ``dru_frontend``
     - SIGNOFF PASS
     - commit 97f9fa8, unchanged at commit 582e81f (``runs/route_partitions_12.rst``):
       setup +5.5 ps at SS, hold +7.8 ps at FF, IR 0.24%
   * - ``dru_frontend-b0``
     - SIGNOFF PASS
     - commit 582e81f (``runs/route_partitions_13.rst``): setup +2.9 ps at SS, hold +3.9 ps
       at FF with B0's 10 ps, 1.56% cells added
   * - ``dru_top``
     - SIGNOFF FAIL
     - commit 0e5c97b on the two partitions above (``runs/route_dru_top_15.rst``): setup
       +29.2 ps at SS, hold +1.25 ps at FF, port skew 41.1 ps, no pin over 160 ps; failed
       levels alone, since the run started while the slice's own run was going, so it
       counted no partition power (``dru_top:levels``)
   * - B0 of the top
     - not built
     - see above

Our own flat timing (``make flat-timing``, budgets counted from the top's own reference
pins) on these layouts: it meets setup and hold in both modes at SS, TT and FF, with func setup +6.4 ps at SS and
hold +5.2 ps at FF.
