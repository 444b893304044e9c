# tcm_slice: the monitor partition, hardened once and placed four times
include = "signoff/tcm_slice.limits.toml"
design = "designs/tcm_slice.json"

[files]
synth = "build/tcm_slice/synth_bus.v"
odb = "build/tcm_slice/final.odb"
gds = "build/tcm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_slice.shift.sdc"]

# Slice port budgets, derived from the top's floorplan in doc/integration.rst.
# The top registers every signal next to or within the spine.
[[timing.port]]
name = ["tap_*"]
modes = ["func"]
input_ns = [0.0, 0.150]

[[timing.port]]
name = ["host_req", "host_write", "host_addr*", "host_wdata*", "host_wstrb*", "snap_req", "snap_channel*", "core_rst_n", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["host_ack", "host_rdata*", "host_error", "host_clearing", "snap_ack", "snap_rdata*", "alarm_*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the clock tree"

# A bench at the slice's own pins. The top's bridge never passes on a request
# while host_clearing is high, so only here can one reach the slice. Its
# far_count run takes one counter past 4,032 (968,000 cycles, about 12 s),
# which the top's bench is too slow to reach.
[[extra_bench]]
top = "tcm_slice_tb"
files = ["tb/tcm_slice_tb.sv"]
plusargs = ["+test=clearing", "+test=realign", "+test=far_count"]

# the top's snapshot SRAM, for the bench that tests the slice where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

# The slice answers with the valid bit clear, and the top's second engine
# sets it when it writes the entry. Bit 255 is always zero.
[[allow]]
what = "constant_output"
names = ["snap_rdata[252]", "snap_rdata[255]"]
reason = "snapshot entry bits that the slice never sets: valid (set by the top) and bit 255 (zero)"
