Slice to GDS, run 1
===================

The slice went to GDS in the flow run of commit f88ee30 (placement from 05:50, global
routing rerun three times, GDS at 09:21 on eight threads), then through a whole sign-off
run (``signoff run signoff/dru_slice.toml --record``).

Global routing failed twice before it passed. First the repair after global routing
buffered long nets where there are no rows::

   [INFO DPL-0034] Detailed placement failed on the following 9 instances:
   [ERROR DPL-0036] Detailed placement failed.

With the SRAM nets held out of that repair, two such buffers were left; with a wider
legalization of its own, the incremental round then failed on the remaining overflow::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
   [ERROR GRT-0232] Routing congestion too high.

At 18% it routed with no overflow::

   Total          1518856        574551           37.83%             0 /  0 /  0

Timing through the flow: setup +0.4 ps and hold +4.9 ps after the pre-route repair,
-0.06 ps of setup after the post-route repair, and detailed routing from 21,478
violations after its first pass down to 0.

Sign-off read the routed layout with its own extraction. The checks that failed::

   FAIL  structure    fail unread_input: ... fill_user[8], fill_user[9]
   FAIL  electrical   fail slew/func/SS: 242 pins over; worst sram_clk_buf_0/A 0.3053 ns (at most 0.16),
                      u_banks.g_macro[9].u_sram.u_macro/wd_in[29] 0.3049 ns
   FAIL  slack        fail setup/func/SS: -0.037464 ns, u_datapath.levels[2]$_DFFE_PP_/QN to
                      u_datapath.digits[174]$_DFF_P_/D; 86 of 14768 endpoints miss, by 1.1 ns in all

``fill_user[9:8]`` is the beat's ``head[1:0]``, which the top has already decoded into the
slice's ``fill_valid``; it is now listed under ``[[allow]]`` with that reason, and the next
run will show whether the check passes. The slew misses are where our own flow left them:
the SRAM address and write-data pins, whose nets ``grt_pre.tcl`` holds out of the repair
after global routing, and the input of the SRAM branch buffers, which hang on the ``clk``
port's net and load it beyond the port's driver. The setup misses are in the divider of the
normalization (``u_datapath.levels`` into ``u_datapath.digits``) after extraction; the
flow's own figure at global routing was -0.06 ps. Every other check that ran passed,
among them placement, macros, grid, equiv, lvs, drc, crossings, bench, gatesim, coverage,
rtl and routing.

Our own checks on the same database: the scan shift simulation passed both chains (6,861
flops on ``clk``, 156 on ``ring_clk``). The B0 measurement (``scripts/b0_measure.tcl``
after its fix for routed databases) read setup -37.5 ps over 86 endpoints, hold -4.5 ps
at FF with 10 ps of uncertainty, and 1,330 pins over 120 ps at SS; its repair added 208
cells (0.50% of instances, 1.6 um2 of hold buffers) and left setup at -29.8 ps, 399 pins
over 120 ps and one move of 1.94 um, so B0 misses its setup, transition and move limits
before A0 is closed.

Next: drive the SRAM branch from the tree's root buffer instead of the port net, let the
post-route repair buffer the SRAM nets at the channel mouths, and recover the divider's
setup.
