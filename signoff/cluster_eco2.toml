include = "signoff/cluster_eco2.limits.toml"
design = "designs/cluster_eco2.json"

[files]
synth = "build/cluster/synth/synth.v"
def = "build/eco2/cluster/6_final.def"
gds = "build/eco2/cluster/final.gds"

[[macro]]
name = "ldpc_engine"
lef = "build/eco2/engine/handoff/ldpc_engine.lef"
gds = "build/eco2/engine/final.gds"
lib = { slow = "build/eco2/engine/handoff/ldpc_engine_slow.lib", typical = "build/eco2/engine/handoff/ldpc_engine_typical.lib", fast = "build/eco2/engine/handoff/ldpc_engine_fast.lib" }
report = "build/signoff/engine_eco2/report.json"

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
sdc = ["constraints/cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster_shift.sdc"]

# The soft-read combiner and the result sink drive and load the cluster's pins
# across the die.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# In functional mode the scan ports are idle and keep half a cycle, as the
# constraints give them.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# In scan shift the ports keep the functional budgets, of which the result
# egress's 450 ps is the least.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[inserted]]
hold = { scan_en = 0, "u_engine*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan cells replace the flip-flops after the floorplan and are stitched after global placement, through the engines' chains, whose scan inputs the RTL ties low and which scan_en at 0 leaves unused"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each through its own two-flop synchronizer with asynchronous assertion"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.request*", "u_ring.u_crossing.acknowledge*"]
reason = "the four-phase handshake of the cluster's ring node, each side through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.hold_status*"]
reason = "status words of the cluster's node, held stable while the handshake that captures them is raised"

[[allow]]
what = "latch"
names = ["scan_lockup_ring", "scan_lockup_core"]
reason = "lockup latches where the last scan chain passes between clk and ring_clk"

# Release 1.4 keeps release 1.3's routed top as it stands and hosts the
# repaired engines in it, whose boundary and abstract are unchanged.
[frozen]
start = "build/cluster_rev3/6_final.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the top of release 1.3 holds the eight engines of release 1.4 unchanged"
