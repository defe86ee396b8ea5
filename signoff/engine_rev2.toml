include = "signoff/engine_rev2.limits.toml"
design = "designs/engine_eco1.json"

[files]
synth = "build/eco1/engine/synth/synth.v"
def = "build/engine_rev2/6_final.def"
gds = "build/engine_rev2/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# workload run in steady state
[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[[mode]]
name = "func"
sdc = ["constraints/engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/engine_shift.sdc"]

# Entries run from specific to general, since the first match binds.
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
against = "mean"

# In shift mode the neighbouring chain cells take half of each 10 ns cycle.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
against = "mean"

# The cluster's registers drive every engine input and take every output, and
# leave the engine 400 ps of each core cycle.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3
against = "mean"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flip-flops after the floorplan and are stitched after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request*", "u_ring.u_crossing.acknowledge*"]
reason = "the four-phase handshake of the ring node, each side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.launch_config*", "u_ring.u_crossing.hold_status*"]
reason = "configuration and status words, held stable while the handshake that captures them is raised"

[[allow]]
what = "latch"
names = ["scan_lockup_ring", "scan_lockup_core"]
reason = "lockup latches where the last scan chain passes between clk and ring_clk"

# The second layout revision places and routes the engine again from release
# 1.1's sources. Release 1.2's top hosts it, so the engine keeps release 1.0's
# boundary and abstract: its ports, their pin shapes and order, and the die
# and core.
[frozen]
start = "build/engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the engine is laid out again inside release 1.0's boundary and LEF, for release 1.2's top"
