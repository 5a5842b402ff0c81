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

![routed slice](runs/img/dru_slice_route_small.png)

## Targets and results

Layout figures come from the first flow runs to GDS at commits 23e870e (front end) and
f88ee30 (slice), the top's run through global routing at fdf83b2, and from `signoff run`
on the partitions' layouts, recorded in
`runs/signoff.csv` (records in `runs/route_*.rst`). The bench figures are from
`signoff run signoff/dru_top.toml --only bench` on commit e59cb27. SRAM timing and power
rest on the macro's typical-only model and are estimates. Nothing here is signed off yet.

| target | specification | measured | state |
|---|---|---|---|
| lanes | 4 planned, 2 to 4 accepted | 2 | chosen from first synthesis |
| peak cycles per query | 512 / lanes = 256 | 256 | met (bench `peak`) |
| sustained cycles per query | at most 576 / lanes = 288 | 256 | met (bench `sustained`) |
| head latency | at most 384 / lanes = 192 cycles | 156 | met (bench `peak`) |
| setup at SS, 0.909 ns, 5% OCV, 27 ps | no violation | front end -0.7 ps (1 endpoint), slice -37.5 ps (86 endpoints); top -129.7 ps at global routing | open |
| hold at FF, 5 ps | no violation | front end +5.7 ps; slice met in sign-off; top -209.9 ps before routing | partitions met; top open |
| transition | at most 160 ps | front end 161.1 ps on one output; slice 305 ps, 242 pins (SRAM pins and branch) | open |
| DRC, LVS, IR drop | clean, 3% per rail | front end: drc, lvs and ir pass; slice: drc and lvs pass | partitions met; top not routed |
| coverage | 90% of lines and branches | 100% at every level | met |
| cells (planned) | slice 26,000, front end 18,000, top 9,000 | synthesis: slice 34,164, front end 31,087 | over plan |
| SLVT share | at most 32% per level | placement: slice 5.3%, front end 9.1%, top 13.6% (runs `place_*_6`, `place_dru_top_7`) | met |
| top outline | 2.2:1, channels at most 12 um | 467.35 x 212.5 um (2.20:1), channels 7 to 11.96 um | met |
| B0 hold and transition ECO | additions under 3%, hold buffers under 10% / 8% of area, moves at most 1 um, setup met | front end 0.07% and 0 um2, slice 0.50% and 1.6 um2; setup, 120 ps transition and moves missed | open |

## Status

RTL freeze: the RTL is frozen at commit ad2476a, whose last change (enable registers in
place of two clock gates in the slice) answered the slice's first tree
(`runs/cts_dru_slice_2.rst`). Later RTL changes need a reason from a report, a review or
a failing test. The outlines that the specification's utilization gives from the measured
cell areas are: slice 191.9 x 99.0 um (52%), front end 48.4 x 210.0 um (58%) and top
467.35 x 212.5 um (2.20:1, channels of 7 to 11.96 um); `flow/README.rst` derives them.

Closed: the specification, the review table, the full RTL with 64 SRAMs, the system
testbench and reference model (eleven runs, 100% line and branch coverage at every
level), the four-state Icarus check, constraints by mode, scan chains stitched by
location at every level with our own chain check, the scan shift simulation passing on
both routed partitions, and GDS of both partitions, each with LVS and DRC passing in
sign-off. The SRAM branch's lead over the registers at FF has not been measured on the
routed slice.

Open, each listed in `signoff/pending` with its figure: setup and transition misses in
both partitions (front end by 0.7 ps and 1.1 ps, slice by 37.5 ps and on the SRAM pins);
the top, whose first clock tree is unbalanced (the east slices clocked about 300 ps after
the west ones) and which has no routed layout, GDS, flat timing or whole sign-off run
yet; the B0 size, which misses its setup, transition and move limits; and `signoff`'s
mutant check, which cannot run on this RTL (a tool fault, with `scripts/hand_mutants.py`
standing in). The top was built on the slice's global-routing views, and both partitions
were routed before the last changes to `flow/grt_pre.tcl` and the placement hooks, so a
clean rebuild will differ from these runs (`runs/route_*.rst`).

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
