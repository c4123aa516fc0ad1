# websterite_sch_b16: limits of the 16-bank derivative
# The same function, clocks, interfaces and targets as websterite_sch, with
# sixteen 256x64 source banks (32 KB) in place of twenty, and its own outline.
# Cells: twice the estimate of 46,000 cells at 16 banks.
kind = "block"
kit = "asap7"
cells = 92000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
mode = "func"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.0 }

# Clocks
[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Port budgets, functional mode
[[timing.port]]
name = ["dma_*", "lite_phase"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]

[[timing.port]]
name = ["feed_*", "dig_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Throughput and read latency from the testbench
[[goal]]
figure = "bench_source_bytes_per_cycle"
min = 32.0

[[goal]]
figure = "bench_read_latency_cycles"
max = 5

# Outline by the specification's rule (3:2 core filled to 48% by the
# netlist's cells and macros, whole sites and rows, 2.160 um pin margin):
# revision 4's RTL at 16 banks has 6,891.7 um2 of standard cells and
# 12,172.2 um2 of macros, which gives a 244.026 x 162.540 um core in a
# 248.346 x 166.860 um die (41,439.0 um2); the range also holds the core
# one site wider (41,448.0 um2)
[[goal]]
figure = "die_area_um2"
min = 41438.0
max = 41449.0
