Design review
=============

The plan was reviewed before design work by working concrete cases through it
(areas and pin counts against the floorplan, budgets across boundaries and
corners, clock and power plans, and the design's own hazards). Each finding
below has its failing case, its severity, the fix now in the specification
and the test or run in this repository that covers it. A second reading of
the plan added S1 to S3. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 155 um slice leaves eight shared SRAM pin channels of 2.66 um. Each serves 150 pins, and with OBS on M1 to M4 and no M6 only 55 vertical tracks on M5 (128 with M3) remain.
     - high
     - 4.5 um channels with no strap in them (about 210 tracks on M3 and M5); slice about 170 x 83 um
     - the slice's global route at 38.3% usage with no overflow and its detailed route with no violation (``runs/route_partitions_2.rst``); ``scripts/check_floorplan.tcl`` checks the channel widths and keep-outs at placement
   * - R2
     - At 0.12 um2 a cell the front end's head storage alone takes 53 to 74% of its area, and the slice's registers put its logic band at 64 to 72%.
     - medium
     - areas from flops at 0.36 um2 and other cells at 0.085 um2; outline derived again from the first synthesis
     - first-synthesis cell and flop counts per level in ``runs/``; utilization in ``scripts/check_floorplan.tcl``
   * - R3
     - Accepting a head when its slice frees at softmax end idles the slice 7 cycles per head change, 142 cycles a query.
     - medium
     - the front end takes a head's beats when its first sample will find the slice free, predicted from the samples still to issue
     - bench run ``peak``: FIGURE ``peak_cycles_per_query`` 256 at two lanes, against 512 / lanes = 256 (sign-off of the top at commit 2830f8e, ``runs/route_dru_top_5.rst``)
   * - R4
     - Fill beats in address order reach one slice and two macros, 25% of the port; the sustained fill load was undefined.
     - medium
     - four-beat fill engine writing two free macros a cycle; host order with head fastest; the sustained run rewrites 32 positions a query with the values they hold
     - bench runs ``sustained`` (FIGURE ``sustained_cycles_per_query`` 256 at two lanes, against 576 / lanes = 288) and ``window``, in the same sign-off
   * - R5
     - Three lanes need 11 cycles a sample, 176 cycles a query against 171.
     - low
     - ``LANES`` takes 4 or 2
     - the specification (``doc/spec.rst``); every bench run prints FIGURE ``lanes``
   * - R6
     - A byte-serial write to an origin tears for one ring cycle and samples land 6 positions off; counters read a byte at a time tear.
     - high
     - the core works from its own copy, loaded whole by handshake between queries; counters read from a snapshot
     - bench run ``config``; the crossings check of sign-off with qualified schemes
   * - R7
     - A ring reset alone drops bytes, and the cut packet's tail is parsed as a header.
     - high
     - ``ready`` and ``last`` on the ring, ready low from a flop in reset, framing restarts after the next ``last``, and the ring's master is reset with ``ring_rst_n``
     - bench run ``reset_ring`` and the malformed packets of run ``config``
   * - R8
     - At release the core is live before the ring and takes a query with its configuration in reset; a ring reset alone flips a request and makes a phantom write.
     - medium
     - both sides of every crossing reset on both resets; ``query_tready`` low until the configuration is loaded; resets held for at least 40 ns
     - bench runs ``reset_core``, ``reset_ring`` and ``reset_both``
   * - R9
     - A core reset after beat 19 makes beat 20 a reference point; an early TLAST leaves the merge waiting for heads that never come.
     - medium
     - ``rst_n`` is the streams' ARESETn; framing by count with TLAST checked; every query gives 32 result beats
     - bench runs ``tlast`` and ``reset_core``
   * - R10
     - Raising hold uncertainty to 10 ps with the tree frozen reopens 400 to 570 paths in a slice, against about 780 allowed additions.
     - medium
     - A0 repairs hold to 16 ps and transition to 120 ps; SRAM clock branch at least 55 ps early at FF; SRAM input flops not SLVT
     - the B0 ECO on the front end: 502 cells added (1.42%), ``SIGNOFF PASS dru_frontend-b0`` (``runs/route_partitions_9.rst``); on slice run 7: 1,213 added (2.98%) in the third try, hold at FF still -3.10 ps on the ``coef_valid`` paths (``runs/route_partitions_9.rst``); the fourth try added 537 in its first round with the drivers sized up first (``runs/route_partitions_10.rst``), and the fifth, 545 after its second round, with ``SIGNOFF OPEN dru_slice-b0``: hold +3.97 ps at FF, electrical open on frozen clock pins under a ``tool:`` row (``runs/route_partitions_11.rst``); the SRAM branch's lead, 70.4 ps at FF on slice run 7 (``make sram-lead``, ``runs/route_partitions_7.rst``)
   * - R11
     - At 2.4 W/mm2 over the macro rows the top's 2% share needs feed points about 25 um apart; feeding all of M7 would hide the drop.
     - low
     - feed where the parent's M8 straps cross the top's M7, every 20 um
     - sign-off ``ir`` at the top with those sources (``signoff/dru_top.sources.toml``): 3.94% on VDD and 3.62% on VSS on run 6's grid, 2.14% and 2.46% on run 10's, then 1.45% and 1.51% against 2% on run 13, met in ``SIGNOFF PASS dru_top`` (``runs/route_dru_top_9.rst``)
   * - R12
     - A head's four result beats span 7 cycles while heads are 6 apart, adding a cycle to the latency.
     - low
     - the budget counts it; the first result beat leaves as soon as channels 0 to 7 are final; normalization moved to the end of the slice
     - bench run ``peak``: FIGURE ``head_latency_max`` 156 at two lanes, against 384 / lanes = 192, in the same sign-off
   * - S1
     - A fill beat accepted at the port can still wait in the top while a later query's first pair reads another slice, which holds no older beat and so sees an open fence.
     - high
     - the top counts fill beats per slice at the port, beat 0 carries the counts to the front end, and every sample carries its slice's count; a pair waits until the slice has written that many beats
     - bench run ``window`` (changed values behind a busy slice)
   * - S2
     - A configuration load right after beat 48 changes the geometry of samples of that query not yet mapped.
     - medium
     - samples are mapped as their beats arrive, and a load waits until every accepted sample is mapped; no beat 0 is taken while a load is pending
     - bench run ``config``
   * - S3
     - The host cannot tell when a written configuration applies, and a load between two writes copies a mixture.
     - medium
     - only SYNC starts a load, and ``STATE.BUSY`` falls once the core holds it; a dependent beat 0 waits for that
     - bench run ``config``

Faults that the plan should have caught came out of the routed slices of commits
2830f8e (L1 to L3) and 7f3df7d (L4 to L6). They are listed in the same form:

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 30 25

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - One level register steers the 4:1 group mux of 512 bits of SRAM read data into the Booth recode, so each of its bits drives 128 mux selects: setup -68.0 ps at SS on 120 endpoints into ``u_datapath.digits``.
     - high
     - the level and word-half selects are decoded one-hot a cycle early, with a copy for each sample and parity, so each select bit drives 16 mux bits
     - slice placement at +22.2 ps with the datapath out of the ten worst paths (``place_dru_slice_7``), then the slice's sign-off (``runs/route_partitions_4.rst``)
   * - L2
     - The SRAM clock branch had no driver of its own: the ``clk`` port drove eight pair buffers across the macro row, and their inputs slewed at 335 ps at SS, each pair's two 25 fF clock pins at 157 ps.
     - medium
     - a BUFx24 under the middle of the row drives a BUFx16f for each macro at its channel mouth (``flow/cts_post.tcl``)
     - the branch's slews at CTS (91 ps at SS at most) and the slice's sign-off (``runs/route_partitions_4.rst``)
   * - L3
     - The tree builder's clustering put one bank register 114 um from its leaf buffer, with nine others of six SRAMs at the row's east end: clock-pin slew 311 ps at TT against 60 ps.
     - medium
     - a sink more than 40 um from its leaf buffer moves to the nearest leaf of its clock (``flow/cts_post.tcl``)
     - the slice's sign-off ``clocks`` check (``runs/route_partitions_4.rst``)
   * - L4
     - The fill engine's write data came from a binary read pointer, decoded in front of a word mux of four entries of eight words and then carried to 16 bank registers across the slice: setup -20.0 ps at SS after routing at commit 7f3df7d, and -53.1 ps at placement once the pointer was one-hot (commit 5004b54), 0.36 ns of it in the word mux.
     - medium
     - a one-hot read pointer and a one-hot macro select per entry, and each entry holds its next word in a register picked as its word count moves (``rtl/dru_slice_fill.sv``, commits 5004b54 and 667513a)
     - slice placement at +27.5 ps with the fill paths out of the worst (``make report-dru_slice``); routed, the group reads -17.1 ps over 19 endpoints (``read_b`` into the east macros' write data), open in the slice's sign-off (``runs/route_partitions_5.rst``)
   * - L5
     - The SRAM input pins stand in pin channels without rows, and the placer left their last drivers beside the macro row, up to 111 um from the pin: 63 SRAM pins over 160 ps at SS (worst 269.9 ps) on nets that the repairs must hold; one SRAM output crossing a macro overflowed global routing.
     - medium
     - every SRAM input's last driver goes under its pin at the row below the macros as a BUFx6f or INVx4 (``flow/resize_pre.tcl``), and soft blockages keep the placer out of the strips beside the row (``flow/dru_slice/macros.tcl``)
     - the placement estimate (58 ps at most), the first route without overflow, and the slice's sign-off ``electrical`` check: no SRAM pin over 160 ps, one bank-register pin at 162.1 ps (``runs/route_partitions_5.rst``)
   * - L6
     - The SRAM branch, two buffers deep from the ``clk`` port, led the eight-deep register tree's earliest bank register by only 48.9 ps at FF, against the 55 ps that the plan asks.
     - medium
     - two BUFx12f between the ``clk`` port and the register tree's roots (``FLOW_SRAM_LEAD_BUFFERS``, ``flow/cts_post.tcl``): 68.6 ps at FF on the same placement
     - ``make sram-lead`` on the slice's final database: 60.2 ps at FF (``runs/route_partitions_5.rst``), and ``tests/cases/check_sram_lead_unled.sh``

The plan's other figures were worked through and held: the memory map (two
heads of 256 positions at 32 bytes fill 16 macros, the four corners always in
four macros), 49 query beats and 32 result beats, exact accumulation within
31 bits, the SRAM read path with the early clock, and the IR split of 1% in a
partition and 2% in the top.
