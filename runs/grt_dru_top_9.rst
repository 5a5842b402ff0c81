Top run 9: a register trunk with shared padding, and the repairs after global routing
====================================================================================

Run 9 took the top from synthesis to global routing twice, in a scratch worktree of
commit 5004b54 with the changes below, on the partition views of commit 2830f8e (those
of runs 6 to 8), with ``make FLOW_BUILD=... FLOW_CORES_dru_top=3 grt-dru_top`` and the
partitions' stamps held (``make -o``). Three threads, not the top's eight, since the
partitions were routing beside it; the figures are the trial's, not a layout of record.
The grid is run 8's (commit d26b711).

Changes tried
-------------

- ``flow/clock_trunk.tcl``: the four taps of the top's own registers hang on a register
  trunk of their own, which leaves the ``clk`` port at ``clk_regs_head`` and runs beside
  the partition trunk. ``flow/clock_balance.tcl`` puts what every tap lacks in front of
  that head, so that it is common to every path among the top's registers, and only each
  tap's remainder at the tap.
- ``flow/grt_post.tcl`` with ``SKIP_INCREMENTAL_REPAIR = 1``: the repairs after global
  routing run after ORFS's rounds, each with the helper's own incremental round that
  allows congestion (run 8 stopped on ``GRT-0116`` in ORFS's round).
- Trial b only: ``SETUP_SLACK_MARGIN`` 20 ps in place of 40.

Padding
-------

On placement parasitics the balance added 99 delay buffers (``FLW-0766``, heads within
56.1 ps at SS and 63.5 ps at FF), and 5 more on the global routes (63.9 ps at SS, 58.6 ps
at FF, trial a). Counted by the head each chain feeds, on trial b's database::

   clk_regs_head (shared by all four taps)   19
   clk_tap_w, clk_tap_column,
   clk_tap_spine_west                        12, 14, 12
   clk_tap_spine_east                         1
   clk_pin_u_frontend                        28
   clk_pin_u_slice0 .. u_slice3               8, 8, 1, 1

Run 7 had up to 40 on each tap. The register trunk reaches ``clk_tap_spine_east`` about
190 ps after the other taps at SS (round 1: 485.8 ps against 272.9 to 301.1 ps), so the
shared part is what that tap lacks, and the three western taps keep about 13 pads each.

Stages
------

::

                                         trial a (margin 40)     trial b (margin 20)
   after the first repair (placement)    setup +30.1, hold -12.3  setup +20.2, hold -16.2
   first global route, 3 threads         522 s, 0 overflow        718 s, 0 overflow
                                         (20 extra rounds, 12.2% usage)
   design repair after it                561 buffers, 836 s       539 buffers, 909 s
   after the setup repair                                         -16.3 ps
                                                                  (u_fill_router.u_skid.out_data[232])
   after the hold repair                 hold -10.8 ps            hold -3.4 ps
   closing estimate                      setup +12.2, hold -10.8  setup -132.6, hold -4.1
   grt_post.tcl                          1,475 s                  2,039 s

Both trials passed global routing: ORFS's power-recovery round after the first route met
no overflow, and the repairs' own rounds allowed what they left. Trial b's closing setup
figure (-132.6 ps after the hold repair's reroute) was not traced; at 20 ps the margin is
worse on both counts that matter, and the top keeps 40.

The input hold misses
---------------------

Trial a's hold misses are 8 endpoints, all ``u_query_in.fill_count`` behind
``fill_tvalid`` (placement parasitics at FF on its database)::

   452.0    clock network delay of the input's reference pin (early)
   508.7    data arrival at u_query_in.fill_count[24]/D
   523.3    clock network delay at the capture register (late)
     0.0    clock reconvergence pessimism
   -24.8    slack

and at SS the same path has 85.3 ps of setup (reference late at 870.3 ps, capture early
at 762.6 ps). The timer removes no reconvergence pessimism between an input delay's
reference pin and the capture register, so the 5% derates act on the whole padded
insertion on both sides (about 490 ps at FF, 800 ps at SS), whether the padding is shared
or not. The hold repair stops there (``RSZ-0064``): 25 ps at FF cost about 45 ps at SS,
which would leave the path's setup at the 40 ps margin. So the register
trunk shortens the part of the tree that paths between the top's own registers do not
share, but it cannot help an input port; that needs either less insertion at the top's
port registers, or room in the input's budget.

Not done in this run: detailed routing, sign-off, IR and flat timing.
