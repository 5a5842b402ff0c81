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

The slice is its run 7, built by `make` with the flow files of commit 7083fa2 at eight
threads and signed off with a whole `signoff run` (`runs/route_partitions_7.rst`). The
front end was built by `make` at commit 667513a at four threads (`runs/route_partitions_5.rst`)
and its B0 with the B0 scripts of commit 06cd06b (`runs/route_partitions_10.rst`); the slice's B0
is its fifth try, with those of commit f88f7e3 (`runs/route_partitions_11.rst`). The top
is its run 13, built by `make` at eight threads on those two partitions with the flow files
of commit ee8b0b8 (`runs/route_dru_top_9.rst`). The three levels were then signed off
again, each with a whole `signoff run` (`make signoff-LEVEL`), on the databases that
`make` holds at commit 1665995: `SIGNOFF PASS` for each. A build of every level from a
clean checkout of commit 956f382, on an empty build folder, gave `SIGNOFF PASS` for the
three A0 levels and the front end's B0 again, with every figure in `runs/signoff.csv` the
same (`runs/release_1.rst`). Every sign-off run is recorded in `runs/signoff.csv`. Flat
timing, scan shift, the SRAM lead, B0 sizes, moves and transitions and SLVT share come
from our own scripts. The bench figures are from the sign-off runs' bench check. SRAM
timing and power rest on the macro's typical-only model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end +1.2 ps; slice run 7 +1.7 ps; top run 13 +8.1 ps (`fill_tvalid` into `u_query_in.fill_count[31]`; run 10 -94.7 ps) | met at every level |
| hold at FF, 5 ps | no violation | front end +8.0 ps; slice run 7 +3.9 ps; top run 13 +1.5 ps (`fill_tdata[135]` into `u_fill_router.u_skid`; run 10 -5.8 ps) | met at every level |
| transition | at most 160 ps | none over at any level; top run 13 worst 157.4 ps at SS (`place6990/A`; run 10 87 pins over) | met at every level |
| clock skew at port registers, clock-pin slew | 5% of the period (45 ps); 60 ps at TT | front end 21.0 ps, 30.8 ps; slice run 7 20.7 ps, 51.5 ps; top run 13 23.7 ps, 22.2 ps | met at every level |
| SRAM clock lead over the bank registers | at least 55 ps at FF | slice run 7: 70.4 ps at FF, 151.6 ps at SS (`make sram-lead`) | met |
| DRC, LVS, IR drop | clean, 3% per rail (top 2%) | drc and lvs pass at every level; IR front end 0.24%, slice run 7 0.48%, top run 13 1.45% VDD and 1.51% VSS fed at the parent's M8 crossings (run 10 2.14% and 2.46%) | met at every level |
| flat timing across the hierarchy | no violation | top run 13: func setup +3.2 ps at SS, hold +10.0 / +8.0 / +4.8 ps at SS / TT / FF, shift hold +4.8 ps at FF (`scripts/flat_timing.tcl`, budgets counted from the top's own reference pins) | met |
| scan shift through every chain | every chain at every level | PASS at slice run 7, the front end of commit 667513a and top run 13 (`scripts/scan_shift.py`) | met |
| coverage | 90% of lines and branches | 100% at every level | met |
| mutants | `signoff` mutant check | passes at every level | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 34,680, front end 31,087, top 9,491 | over plan |
| SLVT share | at most 32% per level | front end 10.9%, slice run 7 5.1%, top run 13 17.4% (`scripts/check_slvt.tcl`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end: `SIGNOFF PASS dru_frontend-b0` (B0 scripts of commit 06cd06b; setup +6.6 ps at SS, hold +3.8 ps at FF at 10 ps of uncertainty, worst transition 110.8 ps; 502 cells added, 1.42%; hold buffers 0.02% of area; largest move 0.918 um; `make b0-check-dru_frontend`); slice on run 7, fifth try: `SIGNOFF OPEN dru_slice-b0` (28 passed; electrical open on 4 frozen clock-tree pins at up to 129.0 ps, a `tool:` row, `make b0-slew-dru_slice` PASS with data pins at most 118.4 ps; setup +0.96 ps at SS, hold +3.97 ps at FF; 545 cells added, 1.34%; hold buffers 0.04% of area; largest move 0.810 um; `runs/route_partitions_11.rst`, commit f88f7e3); top on run 13 with the partitions' final B0 views: first round 285 cells added (about 1.9%), 507 resized, setup +6.64 ps and hold +5.13 ps on the estimate, but its route kept 2 to 12 markers in one place in the channel between the slices and was stopped (`runs/route_dru_top_11.rst`; a trial with the slice's A0 views routed clean, `runs/route_dru_top_10.rst`) | front end met; slice open on a `tool:` row; top open |

## Status

Signed off in A0, each with a whole `signoff run`: `SIGNOFF PASS dru_slice` (slice run 7,
flow files of commit 7083fa2, `runs/route_partitions_7.rst`), `SIGNOFF PASS dru_frontend`
(commit 667513a, `runs/route_partitions_5.rst`) and `SIGNOFF PASS dru_top` (run 13 on
those two partitions, flow files of commit ee8b0b8, `runs/route_dru_top_9.rst`), with our
own flat timing, scan shift, SLVT, floorplan and chain checks passing on the same
databases. The three verdicts come from whole runs made one after another at commit
1665995 on the databases that `make` holds there (its stamps are content digests, so
`make` rebuilds none of them at that commit); they do not come from one clean `make
signoff` from an empty build folder, which also builds and signs off B0. In B0: `SIGNOFF
PASS dru_frontend-b0` (B0 scripts of commit 06cd06b, `runs/route_partitions_10.rst`; the
same figures as with those of commit e35ccbf) and `SIGNOFF OPEN dru_slice-b0` (fifth try,
commit f88f7e3, `runs/route_partitions_11.rst`), whose one open check is the sign-off
command's own reading of frozen clock pins against B0's data-path limit (a `tool:` row,
with `make b0-slew-dru_slice` passing in its place).

Not signed off:

- B0 of the slice: `SIGNOFF OPEN` on one `tool:` row (`dru_slice-b0:electrical`, see below).
- B0 of the top (`b0_dru_top`).
- Release 1.0, which needs every level of both revisions signed off from one clean run.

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
scan shift simulation (every chain at every level), every level built by `make` to GDS
with a whole sign-off run at fixed thread counts, the A0 sign-off of every level, flat
timing across the hierarchy, the front end's B0, the top's clock balance (port skew
23.7 ps), the SRAM clock's lead (70.4 ps at FF), the SRAM inputs' transitions (every
SRAM input driven from under its pin), the hand-off views (`make handoff`) with the pin
and budget files in `doc/handoff` and the integration notes (`doc/integration.rst`), and
the B0 ECO's scripts and configurations (`eco/`).

Open, each listed in `signoff/pending` with its figure and cause:

- B0 of the slice: `SIGNOFF OPEN dru_slice-b0` (fifth try, commit f88f7e3,
  `runs/route_partitions_11.rst`): every check passes but electrical, which holds the
  frozen clock tree's pins (4 at up to 129.0 ps at FF, within A0's 160 ps) to the B0
  SDC's limit on the clocks' data paths. That is the sign-off command's reading, kept
  open under the `tool:` row `dru_slice-b0:electrical`; our own `scripts/b0_slew.tcl`
  (`make b0-slew-dru_slice`) stands in and reads data pins at most 118.4 ps and clock
  pins at most 129.0 ps: PASS. Its figures: setup +0.96 ps at SS, hold +3.97 ps at FF at
  10 ps of uncertainty, 545 cells added (1.34%), largest move 0.810 um.
- B0 of the top, built on the partitions' B0 views. On run 13 the first ECO at commit
  e35ccbf added 767 cells (about 5.2% against 3%) for the 408 pins that the routed A0
  leaves between 120 and 160 ps (`runs/route_dru_top_9.rst`). With the drivers sized up
  before buffering, a trial with the slice's A0 views added 284 cells and routed clean
  (`runs/route_dru_top_10.rst`); on the final views the first round added 285 and read
  setup +6.64 ps at SS and hold +5.13 ps at FF on the estimate, but its route kept 2
  markers from pass 17 to pass 24, 4 after a marker round and 12 in a second one,
  stopped as not converging, at (122.5, 106.6 to 107.2) um in the channel between the
  slices: M4 spacing between `VDD` and `fill_data[0]` and `fill_data[234]`
  (`runs/route_dru_top_11.rst`). The place was read on the first round's placed
  database: the top's M5 strap pair at x = 122.3 to 122.6 um in the spine takes about 5 of
  the 12 M4 tracks a row with its via stacks, and the first round's global route puts 12
  M4 guides across it in the row where A0 had 8 (same record). Commit 5610805 adds window
  rounds (`eco/window_rounds.tcl`: the nets around each remaining marker lose their wires
  and get their guides widened by 1, 2 and then 4 um), and commit ba16366 drops the second
  round's sizing; neither has been run on the top yet, and the top's second round and its
  sign-off have not been run (`b0_dru_top`).
- Release 1.0. The first release build (commit 956f382, `runs/release_1.rst`) signed off
  A0 at every level and the front end's B0, but its slice B0 came out other than the fifth
  try of record: the first round that a clean build gives had not been run before, and
  the second round on it kept one M2 short at a split buffer's output pin, so the slice
  has no B0 of that build and the top's B0 was not reached.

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
`make b0-slew-LEVEL` (B0's transitions, data and clock pins apart),
`make coverage`, `make check-cases` (each of the project's own checks failing on a bad
input) and `make bench`.
