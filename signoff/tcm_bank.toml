# tcm_bank: the block's top level with its four tcm_slice partitions
include = "signoff/tcm_bank.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "cfg_clk"]]
# The top holds four slices of about 65,000 cells each: every tool's
# time-out is tripled.
patience = 3

[files]
synth = "build/tcm_bank/synth_bus.v"
odb = "build/tcm_bank/final.odb"
gds = "build/tcm_bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tcm_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcm_bank.shift.sdc"]

# Scan inputs in functional mode: the same 500 ps as second_tick, which
# comes from the same north edge; in shift mode the locked 30% applies.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.500]

# Scan outputs keep the 500 ps that the functional SDC writes, so that the
# budget stands as written. Nothing on the chip samples them in functional
# mode, so the SDC leaves their setup out there and checks only their hold.
# They are timed against the tester in shift mode.
[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.500]

[[macro]]
name = "tcm_slice"
lef = "build/tcm_slice/views/tcm_slice.lef"
gds = "build/tcm_slice/final.gds"
lib = { slow = "build/tcm_slice/views/tcm_slice_SS.lib", typical = "build/tcm_slice/views/tcm_slice_TT.lib", fast = "build/tcm_slice/views/tcm_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["rtl/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

# Each reset pin enters a two-stage synchroniser in its own domain.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "outside reset pins, asynchronous to every clock, synchronised on both edges in their domain"

# In shift mode the SDC times the reset pins as synchronous inputs (the
# tester drives them through the bypass mux), so there is no crossing to
# list there.

# Bit 255 of each slice's snapshot word is tied to zero inside the slice,
# so its view gives that pin no arc, and the top's register that stores it,
# bit 255 of the slice's SRAM word (sram_write_data[256s+255]), reads it as
# asynchronous. Only that pin and those four registers are named: any other
# snap_rdata bit without an arc is a fault of the slice's views.
[[crossing]]
scheme = "static"
from = ["u_slice*.snap_rdata[255]"]
to = ["sram_write_data[255]_reg", "sram_write_data[511]_reg", "sram_write_data[767]_reg", "sram_write_data[1023]_reg"]
modes = ["func"]
reason = "bit 255 of each slice's snapshot word is a constant zero, stored unchanged by the top in bit 255 of that slice's SRAM word"

# AXI4-Lite as the register map uses it: 32-bit registers at word
# addresses, and responses OKAY (00) or SLVERR (10).
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "byte offset within a 32-bit register; every access is a whole word"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY (00) or SLVERR (10) only, so bit 0 of a response is always zero"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the clock tree"
