# Revision B0: the timing ECO on A0's routed layout (eco/eco.mk), under A0's locked limits
include = "signoff/dru_top.limits.toml"
name = "dru_top-b0"

design = "designs/dru_top.json"

[vars]
views = "build/flow/results/asap7"
# the partitions' B0 sign-off runs, whose verdicts the check levels reads
b0_runs = "build/signoff"

[files]
synth = "$views/dru_top/base/1_2_yosys.v"
odb = "$views/dru_top/b0/6_final.odb"
gds = "$views/dru_top/b0/6_final.gds"

# B0 changes sizes and adds buffers only, on A0's finish: the netlist's logic, the ports,
# the pins and their order, the outline and the clock tree stay as A0 left them. Placement
# is not frozen, since a resized cell may move up to 1 um (scripts/b0_check.tcl).
[frozen]
start = "$views/dru_top/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is a timing ECO on A0's routed layout with the logic unchanged"

# B0 adds under 3% of A0's instances.
[[goal]]
figure = "b0_cells_added_pct"
value = "100.0 * cells_added / (placed_cells - cells_added)"
max = 3.0

[[mode]]
name = "func"
sdc = ["eco/dru_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/dru_top.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# Partition views come from the partitions' B0 runs ($views, one corner a session).
[[macro]]
name = "dru_slice"
lef = "$views/dru_slice/b0/dru_slice.lef"
gds = "$views/dru_slice/b0/6_final.gds"
report = "$b0_runs/dru_slice-b0/report.json"
lib = { slow = "$views/dru_slice/b0/dru_slice_slow.lib", typical = "$views/dru_slice/b0/dru_slice_typ.lib", fast = "$views/dru_slice/b0/dru_slice_fast.lib" }

[[macro]]
name = "dru_frontend"
lef = "$views/dru_frontend/b0/dru_frontend.lef"
gds = "$views/dru_frontend/b0/6_final.gds"
report = "$b0_runs/dru_frontend-b0/report.json"
lib = { slow = "$views/dru_frontend/b0/dru_frontend_slow.lib", typical = "$views/dru_frontend/b0/dru_frontend_typ.lib", fast = "$views/dru_frontend/b0/dru_frontend_fast.lib" }

# The clock gate's latch must close before the gated clock rises; read back
# through Yosys the two race in simulation, so it is simulated as written.
[[mutants.keep]]
module = "dru_clock_gate"
reason = "latch-based clock gate whose behaviour depends on the order of the latch and the clock edge"

# Scan ports in functional mode, and every port in shift, take the query budget.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.365]
output_ns = [0.0, 0.365]

# Scan is inserted by the flow: the top's own flops are swapped at the floorplan and
# stitched ahead of the partitions' chains after global placement.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# pin resets, each synchronized into both clocks (doc/spec.rst, clocks and resets)
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through three-stage reset synchronizers in each clock"

# ring and core handshake of the top's status registers (doc/interface.rst, register transfers)
[[crossing]]
scheme = "synchroniser"
from = ["u_status.u_ring_regs.acknowledge", "u_status.u_ring_regs.request"]
reason = "request and acknowledge of the four-phase transfer handshake, three stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_status.u_ring_regs.snapshot", "u_status.u_ring_regs.transfer_clear"]
reason = "held in the source domain from the request until the acknowledge, and taken only while the synchronized request or acknowledge says so"
