Top run 11: the global-route estimate against run 10's routed top, and the changes it led to
==========================================================================================

Run 10 (``runs/route_dru_top_6.rst``) met setup at +18.1 ps on the estimate after global
routing and read -94.7 ps once routed and extracted. Before run 11, run 10's routed top was
read again in three ways, each at SS in ``func``:

* sign-off's extraction (``build/signoff/dru_top/parasitics/SS.spef``) and ORFS's own
  (``6_final.spef``): -94.72 ps both;
* a fresh global route of the same database (``remove_fillers``, M2 to M7 at 18%, M6 and
  M7 at 0, ``-resistance_aware``, as ``dru_top/grt_pre.tcl`` sets them) and
  ``estimate_parasitics -global_routing`` with the platform's layer figures: +18.07 ps;
* the same global route with every layer's resistance and capacitance scaled by 1.15, 1.3
  and 1.45.

The scripts ran in scratch folders under ``/var/cache`` and are not part of the
repository; what they measured:

::

   scale   endpoints within 50 ps of failing (673):     failing        pins over 160 / 120 ps
           routed minus estimate, median / 10th pct     estimate       estimate (routed 85 / 705)
   1.0     -94.8 / -127.7 ps                           0              0 / 14
   1.15    -65.7 / -93.4 ps                            21             3 / 364
   1.3     -34.0 / -61.9 ps                            290            16 / 985
   1.45    -0.8 / -22.6 ps                             609            92 / 1,680
   (all 4,453 endpoints: median +0.8 ps at 1.0, +8.4 ps at 1.3, +14.1 ps at 1.45)

The worst path, ``u_slice2/fill_ready`` into ``u_fill_router.u_skid.out_data[71]``, read
-94.7 ps routed and +58.6 ps on the estimate at 1.0. Of the 153 ps, 113 ps lie in the data
path: every net of its fanout tree carried more wire capacitance routed than estimated
(``wire4702`` 12.85 against 9.11 fF, ``wire5403`` 13.82 against 8.95 fF; 10 to 54% on the
twelve nets read), and the stage delays grew with it (``wire4702`` 91.0 against 57.5 ps).
The other 40 ps are the clock: routed, the slice's pin was 20 ps later and the capturing
leaf of ``clk_tap_column`` 20 ps earlier than estimated. The clock branches' errors do not
follow the scale (within 24 ps either way at 1.0: ``clk_pin_u_frontend`` -18.9 ps,
``clk_pin_u_slice2`` +19.8 ps, ``spine_east`` +21.8 ps, ``tap_w`` -23.8 ps, routed minus
estimate). A regression of the routed nets' extracted resistance and capacitance on their
routed lengths per layer gave per-micron figures close to the platform's (M2 30 against
46 ohm, M4 18 against 20 ohm, capacitance 0.14 to 0.20 fF/um, 16 ohm a via): the gap lies
in the routed wires being longer than the global routes, not in the figures per micron.

What the records of run 10 show besides:

* setup: 363 endpoints fail, 330 of them from ``u_slice2/fill_ready`` into the fill
  router's port skid (``out_data``, ``spare_data``) and bus register (``fill_data``,
  ``fill_valid``, ``fill_user``), the rest ``u_status.u_ring_regs.acknowledge`` into
  ``u_status.count`` (-39.3 ps). ``fill_ready`` reaches about 800 register enables: the
  skid's ``main_load`` and the bus register's load both follow the slices' ready in the
  same cycle (``rtl/dru_top_fill_router.sv``, ``rtl/dru_skid.sv``), and the tree alone took
  364 ps routed. The launch and capture clocks share no buffer below the ``clk`` port, so
  the 5% derating on about 700 ps of latency on each side gets no reconvergence credit.
* transitions: the pins over 160 ps lie on a few nets of the placement's repair buffers
  (``place3596``, 56 loads, 193 ps; ``place2911``, 35 loads, 185 ps), at 101 to 112 ps on
  the estimate.
* hold at FF: ``result_tready`` into ``u_result_merge.u_skid`` (-5.8 ps), whose estimate
  gave +11 ps; the capturing ``clk_tap_spine_east`` was 22 ps later routed than estimated.
* IR: the worst drop lies in the spine between ``u_slice0`` and ``u_slice1`` at x = 110 to
  125 um, where the nearest M5 straps stand at 104.6 and 131.8 um: the slice's south-edge
  pins left no gap for a strap from 41 to 68 um of the slice (``FLW-0782`` lists the
  spine straps). The cells there reach M6 over up to 13 um of M1 and M2 rail.

Changes for run 11
------------------

1. ``flow/dru_top/grt_post.tcl``: the repairs after global routing read the platform's
   layer figures scaled by 1.3; the setup margin of 40 ps covers the remaining median.
2. ``flow/hold_branch.tcl`` after the repairs (``FLOW_HOLD_BRANCH_PS_dru_top = 30``):
   delay buffers on a failing hold path's earliest pin whose setup has room for them, to
   cover the clock branches' estimate error where setup allows.
3. ``flow/dru_slice/floorplan.mk``: two more 2 um gaps in the slice's south-edge pins at
   50 and 58 um, for two more spine straps of the top.
4. The sign-off ECO in threshold-voltage swaps (``flow/eco_vt.tcl``) on the routed top.

Run 11 (``make eco-dru_top`` at eight threads, flow files of commit a827f42 with the
sign-off ECO's script of commit 7083fa2)
------------------------------------------------------------------------------------------

Started on slice run 7's first views, which the slice's repaired ECO rewrote while the
top was at its floorplan; from global routing on, the top read the repaired views
(``runs/route_partitions_7.rst``). Its stamps hold the first views' digest, so the next
``make`` builds the top again from synthesis.

A scratch trial before it (to global routing only, on the views of the slice of commit
667513a, seven threads) had setup -3.34 ps and hold +11.2 ps on the scaled estimate after
the repairs, with ``u_slice2/fill_ready`` into the skid taken from -110.2 ps to -1.9 ps by
the setup repair, and 761 hold-branch buffers.

::

   clock balance, placement parasitics     86 delay buffers, heads within 26.6 ps at SS, 36.2 ps at FF
   repair, placement parasitics            43 buffers, 374 resized, 1,591 hold buffers
   first global route                      4 min 49 s, no overflow
   clock balance, global routes            5 more buffers, heads within 35.1 ps at SS, 33.3 ps at FF
   repair_design                           1,102 buffers in 484 nets, 167 resized (18 min 41 s)
   repair_timing (margin 40 ps)            37 buffers, 1,016 resized, 26 hold buffers
   hold branch (30 ps)                     1,026 buffers over three rounds; 2,551, 1,737 and
                                           1,709 endpoints under 30 ps, 1,668 to 1,707 of them
                                           with no pin that had room
   after global routing (scaled estimate)  setup -168.3 ps, hold +11.0 ps
   global-routing stage                    30 min 24 s

The worst setup endpoint after global routing is the ``scan_out[0]`` port, which the
trial did not show: chain 0 of ``SCAN_CHAINS`` now ends on
``u_result_merge.u_skid.out_data[42]`` at the east end of the spine, and its port is on
the west edge, 400 um away (placement estimate: -350.5 ps, two stages of 132 and 141 ps
on 34 fF of wire). ``scan_stitch.tcl`` orders each chain's flops in serpentine bands from
west to east whatever side its tail port is on; where the last band lies depends on the
placement, which slice run 7's pins changed. Ending a chain in the band nearest its tail
port is the fix; it is not made yet.

The 1,591 hold buffers before global routing and 1,026 after it against run 10's 70 after
global routing are a cost of the hold target of 30 ps and of slice run 7's views; they
are not yet looked into.

Detailed routing had 252 markers left after its 11th pass, 68 minutes in, when the run
was stopped for the landing; run 11 has no routed layout, extraction or sign-off.
