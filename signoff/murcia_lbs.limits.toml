kind = "block"
kit = "asap7"
cells = 30000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "port_clk*"
modes = ["func"]
period_ns = 0.9999
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "p*_rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "p*_tx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "bench_egress_gbps"
min = 126.7

[[goal]]
figure = "die_area_um2"
max = 73900
