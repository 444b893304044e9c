# tcm_slice: the monitor partition, placed four times in tcm_bank

kind = "block"
kit = "asap7"

# planned 22,000 cells; twice that as the ceiling
cells = 44000

[limits]
# 3% per rail in all, shared with the top's 2.25%
ir_drop_pct = 0.75

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline fixed at RTL freeze: 53% utilisation, 1.5:1
[[goal]]
figure = "die_area_um2"
max = 39677
