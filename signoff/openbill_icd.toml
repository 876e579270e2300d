include = ["signoff/openbill_icd.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 3

# axi_clk is clk divided by two in the chip's clock generator, rising edges aligned
# (integration notes, section Clocks); paths between them are timed as synchronous.
related_clocks = [["axi_clk", "clk"]]

[files]
synth = "build/flow/synth/openbill_icd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/openbill_icd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/openbill_icd_shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["build/bench/tb/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/bench/tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/bench/tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/bench/tb/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained behind the clock tree, with lockup latches where a hop misses hold in shift"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "the two resets are the only asynchronous inputs, each through a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the reset pins act directly as synchronous resets under the tester"

# Clocks and resets, which the specification's port budgets leave out
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# Scan shift at 10 ns: every port gets 2 ns outside the block, with the functional drivers and loads
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "pcs_*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops whose hop would miss hold in shift, each transparent while its launching clock is low (integration notes, section Test pins and scan)"

# Inputs that the register map does not read
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[30]", "s_axi_wdata[31]"]
reason = "the register file is word-addressed, so address bits 1:0 are ignored, and no writable register has a field in bits 31:30 (interface, section Registers)"
