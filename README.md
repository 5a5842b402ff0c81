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

Every level below was built by `make` in one build folder at commit 2830f8e, each at its
own fixed thread count: the slice and the front end from their routing of commit 97a4616
(`runs/route_partitions_2.rst`), with no sign-off ECO at any level
(`runs/route_partitions_3.rst`), and the top's run 6 on the views of those two
(`runs/route_dru_top_5.rst`). Each level's figures come from a whole `signoff run` on its
`6_final`, recorded in `runs/signoff.csv`; flat timing, scan shift, B0 and SLVT share
come from our own scripts on the same databases. The bench figures are from
`signoff run signoff/dru_top.toml --only bench` on commit e59cb27 and again in each of
these runs. SRAM timing and power rest on the macro's typical-only model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end +0.5 ps; slice -68.0 ps (120 endpoints, the divider); top run 6 -267.8 ps (342 endpoints, into the result merge's skid) and recovery -110.4 ps (`rst_n` into the reset synchronizer) | front end met; slice and top open |
| hold at FF, 5 ps | no violation | front end +6.4 ps; slice -3.3 ps (4 endpoints, `fill_data`); top run 6 -22.4 ps (75 endpoints, `fill_tdata` into the port skid) | front end met; slice and top open |
| transition | at most 160 ps | front end 160 ps at one output (`coef_data[31]`); slice 230 pins at SS, worst 335.1 ps (SRAM clock branch); top run 6 102 pins at SS, worst 605 ps (`scan_out[3]`) | open at every level |
| clock skew at port registers, clock-pin slew | 5% of the period (45 ps); 60 ps at TT | front end met; slice 311.2 ps at 2 clock pins; top run 6 port skew 324.8 ps at SS (791 of 1,100 port registers; the balance missed every bus register, fixed after the run) | front end met; slice and top open |
| DRC, LVS, IR drop | clean, 3% per rail (top 2%) | drc and lvs pass at every level; IR 0.24% front end, 0.64% slice, top run 6 2.46% on VDD and 2.41% on VSS (at `u_slice2`) | top's IR open |
| flat timing across the hierarchy | no violation | top run 6: setup -267.8 ps at SS (750 endpoints), hold -55.6 ps at FF and -102.1 ps at SS (`fill_tdata` into the port skid) (`scripts/flat_timing.tcl`) | open |
| scan shift through every chain | every chain at every level | PASS at the slice, the front end and the top of run 6 with both partitions (`scripts/scan_shift.py`) | met |
| coverage | 90% of lines and branches | 100% at every level | met |
| mutants | `signoff` mutant check | passes at every level | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 35,623, front end 31,087, top 9,491 | over plan |
| SLVT share | at most 32% per level | routed: slice 6.0%, front end 10.9%, top 23.2% (`scripts/check_slvt.tcl` on `6_final`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end 0.07%, 0 um2; slice 0.61%, 0.02% of area; top run 6 1.34%, 0.47%; the move and the 120 ps transition missed at every level, setup at the slice and the top (`scripts/b0_measure.tcl`) | open |

## Status

No level is signed off at this commit. The front end's whole sign-off run reads
`SIGNOFF OPEN dru_frontend` on one output at the transition limit, the slice's
`SIGNOFF OPEN dru_slice` on setup, clock-pin slew and transitions, and the top's `SIGNOFF FAIL dru_top` on
port skew (`clocks`, listed in `signoff/pending` after the run), with setup, hold,
transitions, IR drop and the partitions' verdicts open.
An earlier front end (commit d34bd28, with a sign-off ECO checked by hand) gave
`SIGNOFF PASS dru_frontend` (`runs/eco_dru_frontend_1.rst`); its rebuild by `make` is the
one above.

RTL freeze: the RTL is frozen at commit ad2476a, whose last change (enable registers in
place of two clock gates in the slice) answered the slice's first tree
(`runs/cts_dru_slice_2.rst`). Later RTL changes need a reason from a report, a review or
a failing test. The outlines that the specification's utilization gives from the measured
cell areas are: slice 191.9 x 99.0 um (52%), front end 48.4 x 210.0 um (58%) and top
467.35 x 212.5 um (2.20:1, channels of 7 to 11.96 um); `flow/README.rst` derives them.

Closed: the specification, the review table, the full RTL with 64 SRAMs, the system
testbench and reference model (eleven runs, 100% line and branch coverage at every
level), the mutant check at every level, the four-state Icarus check, constraints by
mode, scan chains stitched by location at every level with our own chain check, the
scan shift simulation passing at every level, and every level built by `make` to GDS with
a whole sign-off run, at fixed thread counts. DRC, LVS, routing, equivalence, the bench
and the gate-level simulation pass at every level.

Open, each listed in `signoff/pending` with its figure: the slice's divider (setup), its
SRAM clock branch and SRAM pins (transitions) and one clock leaf that spans six SRAMs'
bank registers; the front end's `coef_data[31]` at the limit; the top's balance, which
measured only 15 of its 1,877 registers and left the result merge's port registers
325 ps early (the cause of most of its setup and skew misses and of 3,902 hold buffers
before routing), its reset recovery, the fill port's hold, the IR drop at `u_slice2`
(2.46% against 2%, down from 3.7% with the spine straps that `flow/dru_top/pdn.tcl` now
places in the slice's pin gaps), and its transitions; flat timing; and the B0 size at
every level.

The sign-off ECO (`flow/eco.tcl`) is switched off at every level (`FLOW_ECO_LEVELS` in
`flow/flow.mk`), since its earlier route left shorts. Rewritten to reroute only the
changed cells' and their neighbours' nets, it routed the front end clean in 26 minutes
(`runs/eco_route_1.rst`), but it has not been run on the slice to the end or on the top,
and no layout of record went through it. The balance's fix (`flow/clock_balance.tcl`,
registers taken from the timer's pins) came after run 6 and has not been run through the
flow, so a top rebuilt from this commit will differ from run 6.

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
| `scripts/` | the project's own checks: floorplan, SLVT share, scan chains, scan shift, flat timing, B0 size, four-state run, hand mutants |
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

Other targets: `make final-LEVEL` (a level to GDS, `LEVEL` one of `dru_slice`,
`dru_frontend`, `dru_top`; the top needs both partitions and their views), `make signoff`
(every level to GDS, then the whole `signoff` run of each, recorded in
`runs/signoff.csv`), `make scan-shift`, `make flat-timing`, `make b0-LEVEL`, `make
coverage`, `make check-cases` (each of the project's own checks failing on a bad input)
and `make bench`.
