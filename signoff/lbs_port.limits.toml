kind = "block"
kit = "asap7"
cells = 40000

[timing]
max_delay_ns = 0.941

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "port_clk"
modes = ["func"]
period_ns = 0.9999
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeregfile_128x64 = 1.5

[[goal]]
figure = "die_area_um2"
max = 8710
