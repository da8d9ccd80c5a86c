# Kankan-FRL top: limits from the specification

kind = "block"
kit = "asap7"

# about 67,000 cells of its own: the plan corrected after the first synthesis
# (66,630 cells), since the queues, copy buffers, deskew FIFOs, colour tables
# and counters that it fixes are flip-flops; twice that as the ceiling
cells = 134000

# 2.0% of the 2.5% budget; each lane partition takes 0.5%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.06 GHz
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943

# sideband stream clock, 400 MHz
[[timing.clock]]
name = ["clk_sb"]
modes = ["func"]
period_ns = 2.5

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# receive lanes, PHY adjacent
[[timing.port]]
name = ["rx_*"]
modes = ["func"]
input_ns = [0.0, 0.38]

# transmit lanes, PHY adjacent
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 0.38]

# sideband stream, far neighbour
[[timing.port]]
name = ["sb_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["sb_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# fixed lane latency, west pin to east pin
[[goal]]
figure = "bench_max_latency_cycles"
max = 230

# every lane the same latency
[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# sustained throughput: at most 99 cycles a codeword (two symbols a cycle)
[[goal]]
figure = "bench_codeword_cycles"
max = 99

# outline: eight partitions at 54% utilization of release 1.5's netlist,
# channels of at most 12 um and a band for release 1.5's deskew FIFOs and
# packet gates, about 1:1
[[goal]]
figure = "die_area_um2"
max = 131000
