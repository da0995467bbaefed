# Poplar-EGC embedding-gradient coalescer, 1.2 GHz grade at release 1.5's function on the outline of release 1.1: limits from the specification
kind = "block"
kit = "asap7"

# Planned size is about 48,000 placed cells; this is the ceiling on the count
cells = 96000

[limits]
ir_drop_pct = 2.0

# Signals and the block's own grid stay on M1 to M7; M8 and M9 carry the top's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Longest bound on a crossing or an asynchronous input: one core_clk period
[timing]
max_delay_ns = 0.833

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs both clock pins at 100 MHz
[[timing.clock]]
name = ["core_clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Ingress, west edge: the lookup distributor abuts, 40% of the period
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Egress, east edge: the sparse-update engine is across a channel, 50% of the period
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.4165]
output_ns = [0.0, 0.4165]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# Register port, south edge: 1.8 ns of the 4 ns cfg_clk period, in and out
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Core clock and reset pins
[[timing.port]]
name = ["core_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"

# Scan ports: 40% of the 10 ns shift period, and as a core_clk port in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Macro power counted for the static drop: 2.0 and 1.2 mW at 1.0625 GHz, scaled to 1.2 GHz
[power]
macro_mw = { fakeram_256x128 = 2.26, fakeram7_64x256 = 1.36 }

# Sustained throughput against the plan rate of 16/LANES cycles a lookup, 128 lookups a batch
[[goal]]
figure = "batch_cycles_vs_plan"
value = "bench_batch_cycles * bench_lanes / 2048"
max = 1.0

# Every bench run is built at LANES = 4, since the throughput goal reads 1.0 at either width
[[goal]]
figure = "lanes_lowest"
value = "bench_min_lanes"
min = 4.0
max = 4.0

[[goal]]
figure = "lanes_highest"
value = "bench_max_lanes"
min = 4.0
max = 4.0

# Outline of release 1.1 (198.936 x 166.59 um), kept so that the die's floorplan takes either grade
[[goal]]
figure = "die_area_um2"
max = 33141.0
