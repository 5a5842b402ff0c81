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

The front end's figures come from its layout of record, routed at commit 23e870e with
the sign-off ECO of `runs/eco_dru_frontend_1.rst` installed (commit 6a13eca); the slice's
from commit f88ee30; the top's from its fifth run, the first built end to end by `make`
(flow of commit f07a834, `runs/route_dru_top_4.rst`), which places those two partitions.
Each was followed by a whole `signoff run`, recorded in `runs/signoff.csv`. Both
partitions were rebuilt by `make` at commit 97a4616 (`runs/route_partitions_2.rst`): the
front end's rebuild fails lvs on two shorts that its ECO's route left, and the slice's
has no sign-off run yet. The bench figures are from
`signoff run signoff/dru_top.toml --only bench` on commit e59cb27. SRAM timing and power
rest on the macro's typical-only model and are estimates.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end +0.3 ps; slice -37.5 ps (86 endpoints); top run 5 -79.2 ps (88 endpoints, `u_slice3/fill_ready` into the fill router) | front end met; slice and top open |
| hold at FF, 5 ps | no violation | front end +5.7 ps; slice met; top run 5 -8.6 ps (12 endpoints, `fill_tdata` into the port skid) | partitions met; top open |
| transition | at most 160 ps | front end met; slice 305 ps, 242 pins; top run 5 239.4 ps, 61 pins at SS | front end met; slice and top open |
| clock skew at port registers, clock-pin slew | 5% of the period (45 ps); 60 ps at TT | top within both (`clocks` passes) | met |
| DRC, LVS, IR drop | clean, 3% per rail (top 2%) | front end and slice: drc, lvs and ir pass; top run 5: drc and lvs pass, 3.7% drop on VDD and 4.1% on VSS | partitions met; top open |
| flat timing across the hierarchy | no violation | top run 5: setup -73.3 ps at SS (412 endpoints), hold -25.1 ps at FF (`fill_tdata` into the port skid) (`scripts/flat_timing.tcl`) | open |
| coverage | 90% of lines and branches | 100% at every level | met |
| mutants | `signoff` mutant check | passes at every level (`runs/mutants_1.rst`) | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 34,164, front end 31,087, top 9,491 | over plan |
| SLVT share | at most 32% per level | placement: slice 5.3%, front end 9.1%, top 13.6% (runs `place_*_6`, `place_dru_top_7`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end 0.07% and 0 um2; slice 0.50% and 1.6 um2; top run 5 1.26% and 0.22% of area; 120 ps transition and moves missed at every level, setup at the slice and the top | open |

## Status

The front end's layout of record is signed off: the whole `signoff run` on its installed
ECO (commit d34bd28) gives `SIGNOFF PASS dru_frontend`. Its rebuild at the current flow is
not (two shorts), and the slice and the top are not signed off.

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
scan shift simulation passing at every level, GDS of every level, and a whole sign-off
run of each. The top's own clock trunk, balanced against the partitions' views on
placement and again on global-routing parasitics, meets port skew and clock-pin slew;
its equivalence, RTL, macro, DRC and LVS checks pass. Every level now builds by `make`,
each at a thread count of its own, and ends in a sign-off ECO stage (`flow/eco.tcl`).

Open, each listed in `signoff/pending` with its figure: the slice's setup (37.5 ps in its
divider) and transition misses (its SRAM clock branch and pins) on the layout of record,
and a sign-off run of its rebuild; the rebuilt front end's two shorts; the top's setup on
the path from each east slice's `fill_ready` across the spine into the fill router, its
hold on the fill port's skid, 61 pins over 160 ps, the IR drop at the spine's west end
(3.7% against 2%); the B0 size at every level; and flat timing. The top's own ECO is
switched off (`FLOW_ECO_LEVELS` in `flow/flow.mk`): on run 5 its incremental route left
2,449 violations on the nets that it rerouted. Run 5 places the partitions of record,
taken as built, and the spine straps that `flow/dru_top/pdn.tcl` now finds from the
rebuilt slice's pin gaps have not been routed, so a top rebuilt from this commit will
differ from run 5.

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
