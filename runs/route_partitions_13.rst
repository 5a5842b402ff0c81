Slice transitions: a split after routing, then a wire bound at global routing
============================================================================

The slice of ``runs/route_partitions_12.rst`` left two loads of ``net8629`` over the
specification's 160 ps at SS (``place8630/A`` 166.8 ps, ``_36101_/B`` 166.2 ps). The net
runs from ``place8631`` (a ``BUFx5`` at x = 25.9 um, y = 49.4 um) to its only two loads
at x = 108.5 and 110.9 um. It is one stretch of a select line that fans out along
y = 49 um from an ``AO221x2`` at (17.1, 13.2) um to NOR gates across the slice, and the
placement's buffers had left this stretch at 85 um.

Split after routing
-------------------

``flow/eco.tcl`` got a split step (``ECO_REPAIRS = split``). Each net with an input pin
over ``ECO_SPLIT_SLEW`` on the routed parasitics and at least ``ECO_SPLIT_MIN_UM`` from its
driver gets a buffer halfway to its far loads. Only the two nets of the new buffer are then
routed again, with every other net held on its wires. At 150 ps and 50 um it chose
``net8629`` alone (173.0 ps at ``place8630/A`` on the flow's extraction of the unswapped
finish), with a ``BUFx5`` at (68.0, 49.7) um::

   eco: rerouting 2 nets, 0 of them neighbours' nets
   [INFO DRT-0199]   Number of violations = 34.      (passes 2 to 17)
   eco: 34 violations left; round 1 reroutes the 18 signal nets on them
   [INFO DRT-0199]   Number of violations = 357.

The 34 markers were shorts between the two new nets and held wires, seven of them on M4
at y = 54.72 um against ``sram_clk_row`` and the rest against nets of the fill engine and
the SRAM read buses. The new nets' guides cross gcells whose tracks the held wires fill, and
the router moves only nets that have guides. The first marker round made it worse, so the
run was stopped. This is the second route of a change on this net to fail in the same
region (the transition repair of ``runs/route_partitions_12.rst`` kept 484 markers). The
split step stays in ``flow/eco.tcl`` (``FLOW_ECO_SPLIT_SLEW_LEVEL`` in ``flow/flow.mk``)
and is set for no level.

Wire bound at global routing
----------------------------

The flow's repairs met every transition on the global routes' estimate, so the miss comes
from the estimate of long wires. The slice now runs ``repair_design -max_wire_length 60``
after the design repair of ``flow/grt_post.tcl`` (``FLOW_MAX_WIRE_UM_dru_slice``), and is
built again from global routing (``make abstract-dru_slice``, eight threads)::

   repair_design -verbose -max_wire_length 60 -cap_margin 10 -slew_margin 25
   [INFO RSZ-0038] Inserted 409 buffers in 389 nets.
   worst slack max 0.27
   worst slack min 11.01

The detailed route ended clean (59 min), and the flavour swaps took setup from -0.85 ps to
+5.51 ps at SS on the flow's extraction with 9 swaps. Two of them were for transitions,
on drivers that the wire bound had placed (``_32354_/A`` 161.8 to 146.1 ps,
``_45413_/A`` 161.6 to 160.3 ps).

Sign-off
--------

The whole ``signoff run`` of this slice (``make signoff-dru_slice``, four jobs, at commit
582e81f)::

   OPEN  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst sram_clk_buf_0/A 0.1602 ns (at most 0.16)
         fail slew/func/FF: 3 pins over; worst sram_clk_buf_0/A 0.1628 ns (at most 0.16),
              sram_clk_buf_4/A 0.1623 ns (at most 0.16)
   SIGNOFF OPEN dru_slice (not signed off): 27 passed; open: electrical

``net8629`` is gone from the list. What is left lies just over the limit, mostly at FF,
where the ASAP7 input pins are about a fifth larger than at SS. ``sram_clk_buf_0/A`` and
``sram_clk_buf_4/A`` are the far ends of ``sram_clk_row``, which ``sram_clk_trunk`` (a
``BUFx24`` L cell) drives 76 um along the macro row. The sign-off ECO leaves the clock
tree's cells as they are. In a scratch session an SL trunk read 156.8 ps at SS and still
161.5 ps at FF. The third pin, ``_45413_/A`` at 160.3 ps at FF, is one of 21 XNOR loads of
a ``BUFx10`` SL cell, and those loads are R cells already, the flavour with the smallest
input pins. ``dru_slice:electrical`` stays in ``signoff/pending`` with these figures after
five attempts, and this layout, whose worst pin is 2.8 ps over against 6.8 ps before, is
the one of record.

::

   figure                        slice of commit 97f9fa8   this slice
   setup at SS                   +5.9 ps                   +11.6 ps
   hold at FF                    +3.4 ps                   +5.2 ps
   pins over 160 ps              2 (166.8 ps at SS)        4 (162.8 ps at FF)
   port skew, clock-pin slew TT  11.4, 30.7 ps             11.0, 31.4 ps
   IR drop (VDD)                 0.51%                     0.54%
   cells (sign-off size check)                             32,154

Note that the bench file was being changed while this run was under way (``tb/dru_tb.sv``
of commit 26067ba). The run's bench check compiled the file as it stood when the run
started, before the new directed case (its directed run printed ``checked 8 queries``), and
the report lists the new file's digest. The new directed case has been run on the committed
RTL outside the sign-off only (``runs/mutants_2.rst``).

Front end's B0
--------------

The front end's A0 layout is the one of ``runs/route_partitions_12.rst`` (``SIGNOFF PASS
dru_frontend``), so its B0 was built on it with the committed scripts
(``make b0-eco-dru_frontend``, four threads). The first round added 547 cells and resized
43 (two resizes found no room and were undone), routed the whole level again clean, and the
flavour swaps on its extraction took setup from -4.19 ps to +4.87 ps at SS with hold at
+2.23 ps at FF over the B0 uncertainty. The whole ``signoff run`` (``make
signoff-b0-dru_frontend``, four jobs, commit 582e81f; its bench check ran the bench before
commit 26067ba, as the slice's did)::

   SIGNOFF PASS dru_frontend-b0: 28 passed

::

   figure                        B0 limit           front end B0
   setup at SS                   no violation       +2.9 ps
   hold at FF, 10 ps             no violation       +3.9 ps
   data transitions              at most 120 ps     102.8 ps; tree pins 98.1 ps
   cells added                   under 3%           547, 1.56%
   hold buffers                  under 8% of area   10 cells, 0.01%
   largest move of an A0 cell    at most 1 um       0.918 um
   SLVT share                    at most 32%        9.8%

The last four rows are ours (``make b0-check-dru_frontend b0-slew-dru_frontend``, both
PASS).

Slice's B0
----------

The slice's B0 was started on the new A0 layout (``make b0-eco-dru_slice``, eight
threads). Its first round added 394 cells and resized 328, routed the whole level again
clean, and the flavour swaps read setup +5.07 ps at SS and hold +3.98 ps at FF on the
flow's extraction. The second round (``eco/b0_fix.tcl``) added a transition buffer and a
split buffer, and the route of their 4 nets then stopped::

   [ERROR DRT-1231] Pin u_fill.g_entry\[0\].data\[168\]$_DFF_P_/SE does not have access point
   Error: b0_fix.tcl, 721 DRT-1231

The pin is on the scan-enable net, which the round did not touch. ``flow/eco.tcl`` answers
this error by routing that net again, and ``b0_fix.tcl`` does not; on the scan-enable net,
with some 7,000 pins and every other net held, that answer is untried. The slice's B0 is
not built, so neither it nor the top's B0 is signed off on these layouts (``b0_dru_slice``,
``b0_dru_top``). The frozen tree would in any case keep the SRAM clock row's far pins over
160 ps at FF.
