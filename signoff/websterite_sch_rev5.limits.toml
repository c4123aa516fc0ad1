# websterite_sch_rev5: limits of revision 5, the power revision
# The same function, clocks, interfaces, targets and slot as websterite_sch,
# with power on the workload run held to at most 100 mW at 800 MHz.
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

# Outline of the released slot: 267.192 x 179.550 um die around a 3:2 core
# of 262.872 x 175.230 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
min = 47974.0
max = 47975.0

# Power on the workload run at 800 MHz: at most 100 mW, against 126.8 mW
# for revision 4 (the per-macro estimates under [power] included)
[[goal]]
figure = "power_mw"
max = 100.0
