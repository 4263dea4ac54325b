# Vervain-RA sign-off limits

kind = "block"
kit = "asap7"

# Ceiling at twice the planned 82,000 placed cells
cells = 164000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram_256x64 = 3.0

[routing]
top_layer = "M7"

# Clocks

[[timing.clock]]
name = ["agent_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = ["link_clk"]
modes = ["func", "shift", "capture"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["scan_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets

[[timing.port]]
name = ["fab_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

[[timing.port]]
name = ["lnk_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["fab_*", "lnk_*", "reg_*", "scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Throughput, one 64-byte line every two agent cycles in each direction

[[goal]]
figure = "bench_tx_line_cycles"
max = 2.0

[[goal]]
figure = "bench_rx_line_cycles"
max = 2.0

# Latency in agent cycles without contention

[[goal]]
figure = "bench_copyback_latency_cycles"
max = 5

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 5

# Outline frozen with the RTL: the synthesized cells (10,313 um2) and the
# 18 macros (6,541 um2) at 62% of the core, west and east edges 1.5 times
# the width, core 135.00 x 202.50 um inside a die of 139.32 x 208.98 um

[[goal]]
figure = "die_area_um2"
max = 29120

[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.49
max = 1.51
