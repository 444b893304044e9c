# tcm_bank: the block's top level, with four tcm_slice partitions

kind = "block"
kit = "asap7"

# top's own logic, planned 14,000 cells; twice that as the ceiling
cells = 28000

[limits]
# 3% per rail in all, shared with each slice's 0.75%
ir_drop_pct = 2.25

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 1.0

# clocks: cfg_clk first, since the first entry that matches binds
[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets, functional mode
[[timing.port]]
name = ["tap*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["through_in*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["through_out*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name = ["second_tick"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 0.500]

# scan shift: every port at 30% of the 10 ns shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_tap_gbps"
min = 1024

# outline fixed at RTL freeze: four slices, 10.26 um channel, spine
[[goal]]
figure = "die_area_um2"
max = 215752
