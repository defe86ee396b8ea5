kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0
fakeram7_128x64 = 1.2

[[goal]]
figure = "bench_cycles_per_codeword"
max = 3400

# outline of the engine frozen at 32 lanes, 53% utilization (155.09 x 172.26 um)
[[goal]]
figure = "die_area_um2"
max = 26720

# release 1.1: the finite-alphabet stage keeps a share of the channel SRAM port
# under any traffic, at most twice its uncontended 3,584 cycles an iteration
[[goal]]
figure = "bench_max_fa_iteration_cycles"
max = 7168

# release 1.3's engine (engine_rev2) with the repair of the configuration
# crossing after both resets: its placed cells, without taps, end caps, fill
# and decaps, at most 42,500, as in release 1.3
[[goal]]
figure = "placed_cells"
max = 42500
