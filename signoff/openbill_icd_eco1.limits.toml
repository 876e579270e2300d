kind = "block"
kit = "asap7"
cells = 80000

[limits]
ir_drop_pct = 2.0

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.4814
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.370]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "pcs_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.740]
output_ns = [0.0, 0.740]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeregfile_32x46 = 2.0, fakeregfile_64x64 = 2.0, fakeregfile_128x64 = 2.0, fakeram7_256x32 = 2.0 }

[[goal]]
figure = "bench_cycles_per_codeword"
max = 256

[[goal]]
figure = "bench_latency_cycles"
max = 580

[[goal]]
figure = "die_area_um2"
min = 40689.0
max = 40689.3

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.4995
max = 1.5005
