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

Every level was built again from synthesis for the RTL of commit 55559ea, which mends
three faults (fill fences that wrap after 128 written beats, a configuration load that
overtakes a beat 0 waiting in the skids, a ring reset that repeats a core load and
clear), and commit 1789d99 for the top's query stage. Commit 582e81f then bounds the
slice's wires at global routing and gives the top's far clock sinks a leaf buffer of
their own, and commit e8fb6bb splits the slice's SRAM clock row between two drivers in a
routed ECO step (`flow/eco_row.tcl`), so the slice and the top were built again. Commit
0e5c97b puts named edits ahead of the top's swaps (`flow/eco_edits.tcl`: one clock
buffer's sinks moved to a nearer leaf, two drivers sized up, one input buffer moved to its
port). The three layouts below are those that `make` builds at commit 0e5c97b, the slice
and the top at eight threads and the front end at four (`runs/route_partitions_12.rst` for
the front end, `runs/route_partitions_15.rst`, `runs/route_dru_top_15.rst`), each signed
off with a whole `signoff run` (`make signoff-LEVEL`, recorded in `runs/signoff.csv`). B0 is
of record for the front end and the slice; the top's B0 is not built on its current A0. Flat timing, scan shift, the SRAM lead,
the SLVT share and the B0 size figures come from our own scripts, and the bench figures
from the sign-off runs' bench check. SRAM timing and power rest on the macro's
typical-only model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end +5.5 ps; slice +11.4 ps; top +29.2 ps | met at every level |
| hold at FF, 5 ps | no violation | front end +7.8 ps; slice +5.2 ps; top +1.25 ps | met at every level |
| transition | at most 160 ps | none over at any level; the top's highest `wire11594/A` at 160.0 ps at SS | met at every level |
| clock skew at port registers, clock-pin slew | 5% of the period (45 ps); 60 ps at TT | front end 19.3 ps, 30.9 ps; slice 10.9 ps, 31.4 ps; top 41.1 ps, 40.1 ps | met at every level |
| SRAM clock lead over the bank registers | at least 55 ps at FF | 72.1 ps at FF, 150.6 ps at SS (`make sram-lead`) | met |
| DRC, LVS, IR drop | clean, 3% per rail (top 2%) | drc and lvs pass at every level; IR front end 0.24%, slice 0.48%; top 1.52% with the partitions' power (442.1 mW), fed at the parent's M8 crossings (`runs/route_dru_top_15.rst`, second whole run, commit c825f20) | met at every level |
| flat timing across the hierarchy | no violation | A0: func setup +6.4 ps at SS, hold +20.8 / +14.2 / +5.2 ps at SS / TT / FF, shift hold +5.3 ps at FF, PASS (`make flat-timing`, layouts of commit 0e5c97b); B0: not run, no B0 database of the top (`flat_timing_b0`) | A0 met; B0 open |
| scan shift through every chain | every chain at every level | PASS at every level (`scripts/scan_shift.py`) | met |
| coverage | 90% of lines and branches | 100% at every level | met |
| mutants | `signoff` mutant check | passes at every level, every module mutated but the latch clock gate; one survivor in `dru_slice_schedule` changes no output, and front-end survivor 104 is open without a catching test (`runs/mutants_2.rst`) | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 34,557, front end 31,105, top 11,163 | over plan |
| SLVT share | at most 32% per level | front end 9.7%, slice 5.6%, top 7.3% (`scripts/check_slvt.tcl`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end: `SIGNOFF PASS dru_frontend-b0`, 1.56% added, hold buffers 0.01%, largest move 0.918 um, setup +2.9 ps, hold +3.9 ps; slice: `SIGNOFF PASS dru_slice-b0`, 1.01% added, hold buffers 0.03%, largest move 0.918 um, setup +9.3 ps, hold +3.1 ps (`runs/route_partitions_16.rst`, commit 70af072, the second round's buffer padding); top: its first round's route kept one M2 spacing marker at `u_slice1`'s edge, so it has no B0 database (`runs/route_dru_top_16.rst`, `b0_dru_top`) | front end and slice met; top open |

## Status

Signed off: `SIGNOFF PASS dru_frontend`, `SIGNOFF PASS dru_frontend-b0`, `SIGNOFF PASS
dru_slice`, `SIGNOFF PASS dru_slice-b0` (`runs/route_partitions_16.rst`: 1.01% cells
added, setup +9.3 ps, hold +3.1 ps, every data pin at most 118.3 ps) and `SIGNOFF PASS
dru_top` (`runs/route_dru_top_15.rst`, second whole run, commit c825f20: setup +29.2 ps at
SS, hold +1.25 ps at FF, port skew 41.1 ps, no pin over 160 ps, IR drop 1.52% with the
partitions' power). The named edits ahead of the top's swaps mended the port skew (66.9 ps
before) and the three transitions (up to 169.1 ps before). Our own scan shift, SLVT,
floorplan and chain checks pass at every level, the SRAM lead passes on the slice, and flat
timing of A0 passes.

Not signed off:

- B0 of the top (`b0_dru_top`): on the A0 layout of record the first round's route kept
  one M2 spacing marker between `slice_coef_data[89]` and the left edge of `u_slice1`
  through its marker and window rounds, and the ECO stopped (`runs/route_dru_top_16.rst`).
  Its B0 hand-off is therefore not built; those of the front end and the slice are.
- Flat timing of B0 (`make flat-timing-b0`), which needs the top's B0 database.
- Release 1.0, which needs every level of both revisions signed off from one clean run.

RTL freeze: the RTL was frozen at commit ad2476a. Changes since, each from a failing
report or test: the slice's group mux select decoded a cycle early (commit 38f1485); the
fill engine's one-hot read pointer and held next word (commits 5004b54 and 667513a); the
three faults of commit 55559ea, each with a bench case that fails before it and passes
after (`ordering` and `reset_ring` in `tb/README.rst`); and the top's query stage reading a
late copy of the fill counts (commit 1789d99), which took global routing's setup from
-45.1 ps to +24.0 ps. The outlines that the specification's utilization gives from the
measured cell areas are: slice 191.9 x 99.0 um (52%), front end 48.4 x 210.0 um (58%) and
top 467.35 x 212.5 um (2.20:1, channels of 7 to 11.96 um); `flow/README.rst` derives them.

Closed: the specification, the review table, the full RTL with 64 SRAMs, the system
testbench and reference model (twelve runs, 100% line and branch coverage at every
level), the mutant check at every level, the four-state Icarus check, constraints by
mode, scan chains stitched by location at every level with our own chain check, the
scan shift simulation (every chain at every level), every level built by `make` to GDS
with a whole sign-off run at fixed thread counts, the A0 and B0 sign-off of the front end and of the slice, the
SRAM clock's lead, the hand-off scripts (`make handoff`) with the pin and
budget files in `doc/handoff` and the integration notes (`doc/integration.rst`), and the
B0 ECO's scripts and configurations (`eco/`).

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
| `scripts/` | the project's own checks: floorplan, SLVT share, scan chains, scan shift, flat timing, SRAM clock lead, B0 size, moves and transitions, feed points, hand-off files, four-state run, hand mutants |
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
takes the slice through placement with the scan chain check on its global placement and
the floorplan check on its legalized placement, and runs `signoff run --early` on every
level.

It also checks the hand-off budget files in `doc/handoff` against the SDCs.

Other targets: `make final-LEVEL` (a level to GDS, `LEVEL` one of `dru_slice`,
`dru_frontend`, `dru_top`; the top needs both partitions and their views), `make signoff`
(every level to GDS, its B0 ECO, then the whole `signoff` run of each revision, recorded
in `runs/signoff.csv`, and the project's own checks on the same databases, `make
own-checks`), `make sram-lead` (the SRAM clock's lead on the slice's final database), `make b0-eco-LEVEL` and `make signoff-b0-LEVEL` (the B0 ECO and
its sign-off, `eco/README.rst`), `make handoff` (the hand-off views in `build/handoff`),
`make scan-shift`, `make flat-timing` and `make flat-timing-b0` (A0's and B0's databases),
`make image-LEVEL` (the routed picture in `runs/img`), `make b0-LEVEL` (the B0 size on A0's layout),
`make b0-slew-LEVEL` (B0's transitions, data and clock pins apart),
`make coverage`, `make check-cases` (each of the project's own checks failing on a bad
input) and `make bench`.
