Partitions rebuilt with the fill engine's new write path, SRAM inputs driven from under their pins and the SRAM lead
==================================================================================================================

Both partitions were rebuilt by ``make`` in ``build/flow``, the slice at eight threads and
the front end at four, on this session's commits. The slice changed in its RTL (the fill
engine), its placement hooks, its clock tree and its global-routing stage; the front end
only reran, since every level's synthesis digests the whole ``rtl/`` folder.

Slice: what failed on the way
-----------------------------

1. Commit 5004b54 (one-hot read pointer in ``dru_slice_fill``, SRAM input drivers moved
   under their pins, two lead buffers ahead of the register tree). Placement read
   -53.1 ps at SS (``make report-dru_slice``), all in ``u_fill.beat_word`` through the word
   mux into ``u_banks.g_macro[*].wdata``: 0.36 ns of the path was the 8:1 word mux behind
   the word count, then 0.39 ns of wire buffers to the east macros. The first global
   route ended at 40.9% with 31 gcells over after ten rounds, 15 of them on
   ``u_banks.g_macro[0].u_sram.rdata[28]``, which crossed macro 0 at y = 94 um to a cell
   in the strip west of the macro row. ORFS's incremental round after the design repair
   (626 buffers) then stopped the stage: ``GRT-0116``.
2. Commit a186a6e moved the repairs after global routing into ``grt_post.tcl``
   (``SKIP_INCREMENTAL_REPAIR = 1``). The same overflow then stopped ORFS's power-recovery
   round, which runs even with nothing changed: ``GRT-0116`` again.
3. Commit 667513a: each fill entry holds its next word in a register, picked as its word
   count moves; soft blockages over the strips east and west of the macro row; thirty
   rounds for the first route. This run went through.

Slice: the run of commit 667513a
--------------------------------

::

   placement (make report-dru_slice)     setup +27.5 ps at SS, hold -4.5 ps at FF,
                                         38,653 cells, SLVT 4.9%, utilization 55.8%
                                         (floorplan check: pass)
   SRAM input drivers                    672 moved under their pins (FLW-0742)
   clock tree                            2 lead buffers (FLW-0735), 0 outlying sinks
   first repair (placement parasitics)   setup +3.0 ps, hold -16.6 ps
   first global route                    36.1% usage, no overflow, 54 s
   repairs after it (grt_post.tcl)       design repair 47 s; setup -2.4 ps, hold -6.3 ps
                                         on the global routes' estimate
   detailed route                        1 h 12 min at eight threads; 19,731 violations
                                         after the first pass, then 4,812, 3,672, 277,
                                         26, 5, 4, 4, 0

The placement estimate after global routing put the worst setup paths on the input
ports ``fill_data`` into the fill entries (-3.8 ps), each behind up to four hold buffers:
the slice's share of a fill input is 30% of the period, and the timer gives the input's
reference pin and the capture register no reconvergence credit.

``signoff run signoff/dru_slice.toml -j 6 --record`` on this flow finish::

   slack        setup -23.1 ps at SS in func (209 of 15,064 endpoints),
                u_scale.follow into u_scale.ones_input[45]; hold -1.2 ps at FF on
                coef_valid into u_schedule.incoming[97]
   electrical   1 pin over 160 ps at SS: u_banks.g_macro[3].addr[6]/D at 162.1 ps
                (115 pins at commit 7f3df7d, 63 of them SRAM pins); no SRAM pin over
   clocks       pass: port skew 16.7 ps, clock-pin slew 37.1 ps
   ir           0.50% static drop; power 106.0 mW (89.8 mW of it in the SRAM model)
   drc, lvs, routing, netlist checks, bench, coverage, mutants: pass
   SIGNOFF FAIL dru_slice: 18 passed; failed: gatesim, equiv, rtl, structure,
   crossings, power, ir, parasitics, record, each only on its pending row for the net
   name clash of commit 7f3df7d, which nothing failed under any more; open: slack,
   electrical

The rows were removed. Our own timing of the flow's SPEF at SS grouped the setup misses
(120 endpoints in func)::

   endpoints   worst      group
       4       -23.1 ps   u_scale.follow into u_scale.ones_input
      19       -17.1 ps   u_fill.read_b into u_banks.g_macro[*].wdata
      82        -7.5 ps   fill_data into u_fill.g_entry[*].data
       5        -5.4 ps   fill_user into u_fill.g_entry[*].position
       3        -4.4 ps   u_datapath.coef into u_datapath.partial
       7        -1.7 ps   coef_data into u_schedule.incoming

``make sram-lead`` on this database with its SPEF: the SRAM clock pins lead the earliest
bank register by 60.2 ps at FF (140.5 ps at SS), where the plan asks 55 ps at FF: pass.
``make scan-shift-dru_slice``: ``SCAN SHIFT dru_slice: PASS``.

Slice: the sign-off ECO, stopped
--------------------------------

With ``FLOW_ECO_LEVELS = dru_slice`` and a halo of 0.3 um, ``flow/eco.tcl`` on this flow
finish (eight threads)::

   before     SS setup -23.11 ps, FF hold -3.05 ps, 1 transition
   repaired   SS setup +2.22 ps, FF hold +6.63 ps, no transition or capacitance violation
   changes    190 cells added, 208 resized; 6,381 nets rerouted, 5,583 of them
              neighbours' nets; guides cleared on 34,867 untouched nets
   route      19,375 violations after the first pass, then 1,608, 911, 60, 29, 28, 28,
              14, 14, and 12 to 14 through the last passes

The markers that stayed were M2 shorts between pairs of signal nets (12), one with a
clock leaf net, and M3 spacing to a macro (2). A first attempt stopped there; a second
added rounds in which every signal net on a marker loses its wire and gets its guides
back (``flow/eco_rounds.tcl``): round 1 rerouted 22 nets and ended at 14 markers again
(283 after its first pass). The run was stopped in round 2, and the ECO was switched off
again, so the slice's layout of record is its flow finish. The ECO's result was not
installed, extracted or signed off.

Slice: the layout of record
---------------------------

The whole sign-off run was repeated on the flow finish with the name-clash rows removed
and the slack and electrical rows rewritten::

   slack        setup -23.1 ps at SS (209 of 15,064 endpoints), hold -1.2 ps at FF
                (one endpoint), as above
   electrical   one pin over 160 ps at SS: u_banks.g_macro[3].addr[6]/D at 162.1 ps
   every other check passes: drc, lvs, equiv, gatesim, rtl, structure, crossings,
   power, ir (0.50%), parasitics, clocks, routing, bench, coverage, mutants
   SIGNOFF OPEN dru_slice (not signed off): 26 passed; open: slack, electrical; not
   applicable: frozen, antenna, rebuilt, levels, faults, record

Front end
---------

The front end rebuilt from synthesis at commit 667513a (its inputs had not changed, but
every level's synthesis reads the whole ``rtl/`` folder). Its route took 1 h 34 min at
four threads, and it came out as at commit 7f3df7d: 35,374 cells, SLVT 10.9%. Note that
two ``make`` runs started together on it found their stage digests changed, since each
appended to the other's digest file, and rebuilt it from synthesis; they were stopped at
synthesis, the synthesis was run again by its ORFS target, and the digests were written
again by one make. ``flow/flow.mk`` now writes each digest to a file of its own process.

``make signoff-dru_frontend SIGNOFF_JOBS=4``::

   slack        setup +1.2 ps at SS, hold +8.0 ps at FF (func and shift)
   electrical   no pin over 160 ps at any corner
   clocks       clock-pin slew 30.8 ps, port skew 21.0 ps
   ir           0.24% static drop
   SIGNOFF PASS dru_frontend: 27 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, faults, record

``make own-checks-dru_frontend``: ``SCAN SHIFT dru_frontend: PASS``, SLVT 10.9%, the
floorplan check (on the routed placement, 59.3%) and the chain check (8,105 scan flops in
two chains) pass. ``make own-checks-dru_slice``: scan shift PASS, SLVT 5.2%, floorplan
(55.8%) and chains (7,165 scan flops) pass.

Front end: the B0 ECO, stopped
------------------------------

``make b0-eco-dru_frontend`` on the front end's final database (four threads, the 1 um
halo)::

   before     SS setup +0.30 ps, FF hold +2.91 ps with the B0 uncertainty of 10 ps,
              121 pins over 120 ps
   repaired   SS setup +5.14 ps, FF hold +5.02 ps, no transition or capacitance violation
   changes    502 cells added (1.4% of 35,374), 47 resized; the resized cells did not fit
              within 12 sites and a row and were legalized without that bound
   route      15,619 nets rerouted (14,717 of them neighbours' nets); 14,095 violations
              after the first pass, then 1,104, 600, and 14 after 20 passes

The 14 markers were 9 end-of-line keep-outs against a cell's pin, 3 shorts, a cut short
and a spacing marker. The first round of ``flow/eco_rounds.tcl`` rerouted the 7 signal
nets on them and started at 53; the run was stopped there, since it could not end before
the work was landed. Nothing of it was measured with ``b0-check`` or signed off. The
moves beyond the 12-site bound and the keep-outs at cell pins point at the legalization
of the resized cells, not at the route.

Not run on these layouts: flat timing and a top built on them (the top has not been
rebuilt), and the slice's B0 ECO.
