# Poplar-EGC embedding-gradient coalescer, two-lane derivative (LANES = 2) on its own outline: limits from the specification
kind = "block"
kit = "asap7"

# Planned size at LANES = 2 is about 42,000 placed cells; this is the ceiling on the count
cells = 84000

[limits]
ir_drop_pct = 2.0

# Signals and the block's own grid stay on M1 to M7; M8 and M9 carry the top's power
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Longest bound on a crossing or an asynchronous input: one core_clk period
[timing]
max_delay_ns = 0.941

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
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
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Egress, east edge: the sparse-update engine is across a channel, 50% of the period
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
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
input_ns = [0.0, 0.376]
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
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Macro power counted for the static drop
[power]
macro_mw = { fakeram_256x128 = 2.0, fakeram7_64x256 = 1.2 }

# Sustained throughput against the plan rate of 16/LANES cycles a lookup, 128 lookups a batch
[[goal]]
figure = "batch_cycles_vs_plan"
value = "bench_batch_cycles * bench_lanes / 2048"
max = 1.0

# Every bench run is built at LANES = 2, since the throughput goal reads 1.0 at either width
[[goal]]
figure = "lanes_lowest"
value = "bench_min_lanes"
min = 2.0
max = 2.0

[[goal]]
figure = "lanes_highest"
value = "bench_max_lanes"
min = 2.0
max = 2.0

# Outline at 52% of the area left after macros, halos and the keep-out, 1.2 to 1, which with
# fewer logic cells lies under release 1.1's 33,141 um2; this is its ceiling
[[goal]]
figure = "die_area_um2"
max = 33000.0
