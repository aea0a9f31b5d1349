kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_delay_ns = 0.7

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 1.3332
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "tx_clk"
modes = ["func"]
period_ns = 1.3333
uncertainty_ns = [0.01, 0.04]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[goal]]
figure = "die_area_um2"
max = 6960
