# websterite_sch_1ghz: limits of the 1 GHz speed grade
# Same RTL, outline and interfaces as websterite_sch. The chip's port delays
# stay in ps, and the macros' power at full load scales with the clock.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
mode = "func"
macro_mw = { fakeram_256x64 = 2.5, fakeregfile_64x64 = 1.25 }

# Clocks
[[timing.clock]]
name = ["lite_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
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

# Same outline as websterite_sch, so that either grade takes the same place
[[goal]]
figure = "die_area_um2"
min = 47974.0
max = 47975.0
