# Kankan-FRL lane partition: limits from the specification

kind = "block"
kit = "asap7"

# about 20,000 cells planned; twice that as the ceiling
cells = 40000

# 0.5% of the 2.5% budget; the top takes 2.0%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# each SRAM macro is counted at 3 mW
[power]
macro_mw.fakeregfile_128x64 = 3.0

# core clock, 1.06 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# fixed lane latency, west pin to east pin
[[goal]]
figure = "bench_max_latency_cycles"
max = 230

# sustained throughput: at most 99 cycles a codeword (two symbols a cycle)
[[goal]]
figure = "bench_codeword_cycles"
max = 99

# outline: release 1.5's netlist (splice queue of 48, per-read allocation
# counts) planned at 54% utilization, about 2:1 (no lower than about 53%)
[[goal]]
figure = "die_area_um2"
max = 10600
