# Hoopoe-SFE sign-off limits, speed grade sfe_1g2: the pool of two at 1.2 GHz
kind = "block"
kit = "asap7"

# The requirements plan about 50,000 placed cells; this ceiling is twice that, as at the other levels
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Each SRAM is taken as 3 mW at 1.0667 GHz for the IR analysis, scaled here with the clock
[power]
macro_mw.fakeram_256x128 = 3.375

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets, functional mode
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]

# Ring ports take half the ring clock's period in both modes
[[timing.port]]
name = "ring_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Scan ports in functional mode take half the core period
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in shift mode, scan ports included
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = ["core_clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained workload: the pool of two, rate scaled to the pool, latency bounds
[[goal]]
figure = "bench_multipliers"
min = 2
max = 2

# A fold rate above the pool's capacity (1.0, with the printed figure's rounding) is a counting error
[[goal]]
figure = "fold_rate"
value = "bench_pairs_per_cycle * 3.0 / bench_multipliers"
min = 0.99
max = 1.0005

[[goal]]
figure = "bench_east_latency_cycles"
max = 8

[[goal]]
figure = "bench_north_latency_cycles"
max = 10
