Slice clock tree, run 2
=======================

The first flow run through the clock tree (commit 713161d) built the slice's tree with the
SRAM branch of trial 1, one BUFx12f for each parity's four macros. Its pre-route repair
read the SDC against the built tree and reported::

   [INFO RSZ-0094] Found 50 endpoints with setup violations.
          0* | ... | -351.860 | ... | node_id\[1\]$_DFF_P_/D
   [INFO RSZ-0046] Found 7654 endpoints with hold violations.
          0 | ... | -74.334 | -102933.758 | u_fill.g_entry[2].data[104]$_DFF_P_/SI

We stopped the run there and read the tree database (``4_cts.odb``) in a session of our
own, with the clock wires estimated on M5 as the tree builder had them::

   LAT fast: registers 6861 mean 212.0 min 184.4 p5 199.6 p95 223.4 max 239.3; SRAMs 16 min 201.6 max 211.1
   LAT slow: registers 6861 mean 363.0 min 320.1 p5 343.7 p95 382.0 max 395.5; SRAMs 16 min 270.1 max 279.8

Four causes, each with a fix in commit ad2476a:

- The SRAMs led the registers by only 1 to 10 ps at FF, against the 55 ps that the
  specification asks for. The macros' clock pins are at the top of their pin channels,
  41 um above the mouth, and each branch buffer drove four of them (112 fF, 317 ps of
  slew, 140 ps in the wire). The branch now has one buffer for each pair of macros that
  share a channel, at the channel's mouth.
- The hold misses were on SI paths between flops of gated and free branches, up to
  95 ps apart at FF (``u_datapath.accumulate_data[60]`` at 201 ps launching
  ``u_datapath.g_group[23].value[51]/SI`` at 296 ps, -71 ps). Chains now take one clock
  branch after another. The pre-route repair also estimated the clock wires with the
  platform's default resistance, which made every latency larger; it now uses M5.
- ``node_id``, the ring side's copy of the static ``slice_id``, was held to the 909 ps
  core-to-ring bound counted from the input delay (-320 ps). Its bound is now the ring
  period.
- Two clock gates sit high in the tree, so their enables lose the gated branch's
  insertion delay: ``u_schedule.u_cg_incoming`` (enable from the ``coef_valid`` port,
  -118 ps) and ``u_banks.g_macro[*].u_cg_wdata`` (-72 ps). Those registers now take an
  enable. The other worst paths (``u_fill.fill_blocked``, ``u_fill.accepted``,
  ``u_scale.empty``, -64 to -48 ps) run from an input port to a flop through two gates
  within the partition's 20% of the period; the partitions' share is now 30%, and the
  top's 70%.

The front end's tree from the same run (7,693 registers, mean 199 ps at FF and 329 ps at
SS, 37 ps from first to last at FF) had no such fault. Its worst paths before repair were
register to register in ``u_map.g_scaled[*].level_x`` and ``level_y`` (-80 ps).

What was not checked: routing. Both runs were stopped before global routing finished.
