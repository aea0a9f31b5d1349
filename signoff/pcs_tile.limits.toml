kind = "block"
kit = "asap7"
cells = 88000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 0.5

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.01, 0.06]

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 1.3332
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "tx_clk*"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = "sd_rx_data*"
modes = ["func"]
input_ns = [0.06, 0.47]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "sd_tx_data*"
modes = ["func"]
output_ns = [-0.06, 0.47]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "lrx_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ltx_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_rx_packets_per_kcycle"
min = 1190

[[goal]]
figure = "bench_tx_dwords_per_kcycle"
min = 4750

[[goal]]
figure = "bench_rx_latency_cycles"
max = 22

[[goal]]
figure = "die_area_um2"
max = 108000
