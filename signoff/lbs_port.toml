include = "signoff/lbs_port.limits.toml"
design = "designs/lbs_port.json"

[files]
synth = "build/lbs_port/1_synth.v"
odb = "build/lbs_port/6_final.odb"
gds = "build/lbs_port/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/lbs_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lbs_port_shift.sdc"]

# fabric, flow-control, register-bus and test pins: registered on both sides, 40% of the core period
[[timing.port]]
name = "*"
input_ns = [0.0, 0.3764]
output_ns = [0.0, 0.3764]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# port budgets of the specification, held at the partition too
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "tx_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# scan chains are stitched after placement; functional mode holds the test pins at 0
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after placement, and functional mode holds test_mode and scan_en at 0"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_egress.rd_gray", "u_egress.u_wr_gray_sync.data_in", "u_ingress.rd_gray", "u_ingress.u_wr_gray_sync.data_in"]
reason = "Gray-coded FIFO pointers, each bit through a two-flop synchronizer into the other clock"

[[crossing]]
scheme = "reset"
from = ["port_rst_n"]
to = ["u_port_rst_core_sync.stage1", "u_port_rst_port_sync.stage1"]
reason = "an outside pin: the port reset enters each clock domain through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_port_sync.data_in[0]"]
reason = "the core side's reset state reaches the port side only through a synchronizer, for the FIFO clear handshake"

[[crossing]]
scheme = "qualified"
from = ["u_egress.entry[*].word"]
to = ["tx_data_q", "tx_side_q"]
reason = "egress FIFO words, read on port_clk only once the synchronized write pointer covers them"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.entry[*].word"]
reason = "ingress FIFO words, read on core_clk only once the synchronized write pointer covers them"
