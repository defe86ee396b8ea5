kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "cw_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_in"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out"
modes = ["func"]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_cycles_per_codeword"
max = 425

# outline of the cluster with the 32-lane engines and 10.8 um channels (676.94 x 397.71 um)
[[goal]]
figure = "die_area_um2"
max = 269230

# release 1.3's top (cluster_rev3) hosting the repaired engines of
# engine_eco2: the top's placed cells, without taps, fill and decaps, at most
# 27,000, as in release 1.3
[[goal]]
figure = "placed_cells"
max = 27000
