include = ["signoff/engine_eco2.limits.toml", "signoff/engine_eco2_frozen.toml"]
design = "designs/engine_eco2.json"

[files]
synth = "build/eco2/engine/synth/synth.v"
def = "build/eco2/engine/6_final.def"
gds = "build/eco2/engine/final.gds"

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
