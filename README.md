# Mordenite-DRU

Mordenite-DRU is the deformable-attention resampling unit of a vision-transformer
accelerator. For every query it computes each head's softmax over sixteen
sampling points, maps the sampling offsets into a 256-position INT8 feature
window, reads the four bilinear corners of every sample from SRAM and returns
the attention-weighted 32-channel sum of every head as BF16. It is built in
ASAP7 for 1.1 GHz as three levels: a front end, four copies of one slice
(16 SRAM macros each, 64 in all) and the top that joins them. The block is
built with two channel lanes per slice (`dru_pkg::LANES`), which the first
synthesis showed to be nearest the planned cell counts.

![routed top](runs/img/dru_top_route_small.png)

## Targets and results

The partitions below were rebuilt by `make` at commit 667513a (the slice at eight threads,
the front end at four; `runs/route_partitions_5.rst`), each with a whole `signoff run` on
its flow finish recorded in `runs/signoff.csv`. The top's last routed layout is still run 6
of commit 2830f8e, on the partitions of that commit (`runs/route_dru_top_5.rst`); runs 7
to 9 took the top's later fixes to global routing only, on the same old partition views
(`runs/grt_dru_top_7.rst`, `runs/grt_dru_top_8.rst`, `runs/grt_dru_top_9.rst`). Flat
timing, scan shift, the SRAM lead, B0 and SLVT share come from our own scripts. The bench
figures are from the sign-off runs' bench check. SRAM timing and power rest on the
macro's typical-only model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end +1.2 ps; slice -23.1 ps (209 endpoints in six groups, `u_scale.follow` worst); top run 6 -267.8 ps, run 9 +12.2 ps at global routing | front end met; slice and top open |
| hold at FF, 5 ps | no violation | front end +8.0 ps; slice -1.2 ps (`coef_valid`, one endpoint); top run 6 -22.4 ps, run 9 -10.8 ps at global routing (`fill_tvalid` into `u_query_in.fill_count`) | front end met; slice and top open |
| transition | at most 160 ps | front end none over; slice one pin at 162.1 ps (`u_banks.g_macro[3].addr[6]`), no SRAM pin over (115 pins before); top run 6 102 pins (worst 605 ps, `scan_out[3]`) | front end met; slice and top open |
| clock skew at port registers, clock-pin slew | 5% of the period (45 ps); 60 ps at TT | front end 21.0 ps, 30.8 ps; slice 16.7 ps, 37.1 ps; top run 6 port skew 324.8 ps | partitions met; top open |
| SRAM clock lead over the bank registers | at least 55 ps at FF | 60.2 ps at FF, 140.5 ps at SS (`make sram-lead`) | met |
| DRC, LVS, IR drop | clean, 3% per rail (top 2%) | drc and lvs pass at both partitions and at run 6; IR front end 0.24%, slice 0.50%; top 3.94% fed at the parent's M8 crossings (run 6's grid) | top's IR open |
| flat timing across the hierarchy | no violation | top run 6: setup -267.8 ps at SS, hold -102.1 ps at SS (`scripts/flat_timing.tcl`) | open |
| scan shift through every chain | every chain at every level | PASS at the slice and the front end of commit 667513a and the top of run 6 (`scripts/scan_shift.py`) | met |
| coverage | 90% of lines and branches | 100% at every level | met |
| mutants | `signoff` mutant check | passes at every level | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 34,680, front end 31,087, top 9,491 | over plan |
| SLVT share | at most 32% per level | front end 10.9%, slice 5.2% routed, top run 6 23.2% (`scripts/check_slvt.tcl`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end of 667513a: the repair reached setup +5.1 ps, hold +5.0 ps at FF and no pin over 120 ps (121 before) with 502 cells added (1.4%), but the resized cells were legalized beyond their 12-site bound and the route was stopped unfinished; slice and top not run on this commit (`signoff/pending`) | open |

## Status

`SIGNOFF PASS dru_frontend` at commit 667513a (its layout is the same as at 7f3df7d; every
level's synthesis reads the whole `rtl/` folder, so the slice's RTL change rebuilt it):
the front end is signed off. The slice of the same commit reads `SIGNOFF OPEN dru_slice`
(not signed off) with two items open, both in `signoff/pending`: setup -23.1 ps at SS over 209 endpoints in
six small groups, hold -1.2 ps at FF on one input, and one pin at 162.1 ps against 160 ps;
every other check passes (drc, lvs, equivalence, gate-level simulation, IR 0.50%, clocks,
crossings). The top is not signed off: its last whole run (run 6) failed on port skew
with setup, hold, transitions, IR and the partitions open, and it has not been built on
the partitions of this commit.

RTL freeze: the RTL was frozen at commit ad2476a. Changes since, each from a failing
report: the slice's group mux select is decoded a cycle early per parity (commit
38f1485); the fill engine's read pointer is one-hot and each fill entry holds its next
word in a register (commits 5004b54 and 667513a), which took the fill engine's paths
into the bank registers' write data from -20.0 ps after routing and -53.1 ps at
placement to +27.5 ps at placement. The outlines that the specification's utilization
gives from the measured cell areas are: slice 191.9 x 99.0 um (52%), front end 48.4 x
210.0 um (58%) and top 467.35 x 212.5 um (2.20:1, channels of 7 to 11.96 um);
`flow/README.rst` derives them.

Closed: the specification, the review table, the full RTL with 64 SRAMs, the system
testbench and reference model (eleven runs, 100% line and branch coverage at every
level), the mutant check at every level, the four-state Icarus check, constraints by
mode, scan chains stitched by location at every level with our own chain check, the
scan shift simulation, every level built by `make` to GDS with a whole sign-off run at
fixed thread counts, the front end's sign-off, the SRAM clock's lead (60.2 ps at FF), the
SRAM inputs' transitions (every SRAM input driven from under its pin), the hand-off views
(`make handoff`) with the pin and budget files in `doc/handoff` and the integration notes
(`doc/integration.rst`), and the B0 ECO's scripts and configurations (`eco/`).

Open, each listed in `signoff/pending` with its figure and cause:

- the slice: setup -23.1 ps, hold -1.2 ps and one transition of 162.1 ps on its flow
  finish; the sign-off ECO (`flow/eco.tcl`, halo 0.3 um) repaired them to +2.2 ps and
  +6.6 ps with no transition over, but its detailed route kept 12 to 14 markers through
  20 passes and two rounds of rerouting the nets on them, and was stopped, so
  `FLOW_ECO_LEVELS` stays empty (`runs/route_partitions_5.rst`);
- the top: a run on the partitions of this commit with the register trunk and shared
  padding of run 9 and the repairs in `grt_post.tcl`, which passed global routing on the
  old partitions; the input hold misses on `fill_tvalid`, whose reference pin gets no
  reconvergence credit, so that the derates act on the whole padded insertion
  (`runs/grt_dru_top_9.rst`); the top's IR at the parent's feed points; flat timing;
- B0 at every level, from the layouts of record: the front end's ECO repaired its figures
  but its resized cells moved beyond the 12-site bound and its route was not finished;
  the slice and the top were not run on this commit; release 1.0 is not made.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | system testbench, reference model, SRAM model, four-state check |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and Tcl hooks per level (`flow/README.rst`) |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `designs/` | design descriptions read by sign-off (file lists by `scripts/update_designs.py`) |
| `scripts/` | the project's own checks: floorplan, SLVT share, scan chains, scan shift, flat timing, SRAM clock lead, B0 size and moves, feed points, hand-off files, four-state run, hand mutants |
| `eco/` | the B0 timing ECO: its script, SDCs and make rules |
| `runs/` | run table, run records and layout pictures |

## Tools

The build needs OpenROAD with OpenROAD-flow-scripts (`$FLOW_HOME`, asap7
platform), Yosys with `read_slang`, Verilator 5, Icarus Verilog 13, KLayout
and the `signoff` command. `signoff` is the project's sign-off, and only its
`SIGNOFF PASS` counts as signed off.

## Commands

The test command, which CI runs on every landing:

    make -j3 test

It checks the design file lists, runs `signoff` on the locked limits, the design files,
the testbench, coverage and mutants at every level, runs the four-state Icarus check,
takes the slice through global placement with the floorplan and scan chain checks, and
runs `signoff run --early` on every level.

It also checks the hand-off budget files in `doc/handoff` against the SDCs.

Other targets: `make final-LEVEL` (a level to GDS, `LEVEL` one of `dru_slice`,
`dru_frontend`, `dru_top`; the top needs both partitions and their views), `make signoff`
(every level to GDS, its B0 ECO, then the whole `signoff` run of each revision, recorded
in `runs/signoff.csv`, and the project's own checks on the same databases, `make
own-checks`), `make sram-lead` (the SRAM clock's lead on the slice's final database), `make b0-eco-LEVEL` and `make signoff-b0-LEVEL` (the B0 ECO and
its sign-off, `eco/README.rst`), `make handoff` (the hand-off views in `build/handoff`),
`make scan-shift`, `make flat-timing`, `make b0-LEVEL` (the B0 size on A0's layout),
`make coverage`, `make check-cases` (each of the project's own checks failing on a bad
input) and `make bench`.
