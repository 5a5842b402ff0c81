# Revision B0: the timing ECO on A0's routed layout (eco/eco.mk), under A0's locked limits
include = "signoff/dru_slice.limits.toml"
name = "dru_slice-b0"
design = "designs/dru_slice.json"

# the flow's results; make passes its own build folder
[vars]
views = "build/flow/results/asap7"

[files]
synth = "$views/dru_slice/base/1_2_yosys.v"
odb = "$views/dru_slice/b0/6_final.odb"
gds = "$views/dru_slice/b0/6_final.gds"

# B0 changes sizes and adds buffers only, on A0's finish: the netlist's logic, the ports,
# the pins and their order, the outline and the clock tree stay as A0 left them. Placement
# is not frozen, since a resized cell may move up to 1 um (scripts/b0_check.tcl).
[frozen]
start = "$views/dru_slice/base/6_final.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "B0 is a timing ECO on A0's routed layout with the logic unchanged"

# B0 adds under 3% of A0's instances.
[[goal]]
figure = "b0_cells_added_pct"
value = "100.0 * cells_added / (placed_cells - cells_added)"
max = 3.0

# Partition budgets: the partition's side of a boundary path gets 30% of the period, so
# the outside takes 70% of the port's own clock.
[[timing.port]]
name = "*"
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["eco/dru_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/dru_slice.shift.sdc"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# The clock gate's latch must close before the gated clock rises; read back
# through Yosys the two race in simulation, so it is simulated as written.
[[mutants.keep]]
module = "dru_clock_gate"
reason = "latch-based clock gate whose behaviour depends on the order of the latch and the clock edge"

# Scan is inserted by the flow: flops are swapped at the floorplan and stitched after the
# first global placement, so the netlist has SI and SE pins that the RTL lacks.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched by location after global placement"

# ring and core handshake (doc/interface.rst, register transfers)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_regs.acknowledge", "u_ring_regs.request"]
reason = "request and acknowledge of the four-phase transfer handshake, three stages each way"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.snapshot", "u_ring_regs.transfer_clear"]
reason = "held in the source domain from the request until the acknowledge, and taken only while the synchronized request or acknowledge says so"

[[crossing]]
scheme = "static"
from = ["slice_id"]
reason = "slice_id is tied to a constant at each slice instance in the top"

# fill_user is the fill stream's tuser as at the top's port, {head[2:0], level, y, x}.
# head[1:0] (bits 9:8) is the slice's own number, which the top has already decoded into
# this slice's fill_valid.
[[allow]]
what = "unread_input"
names = ["fill_user[8]", "fill_user[9]"]
reason = "head[1:0] of the fill beat equals slice_id, decoded by the top's fill router"
