source [file join [file dirname [info script]] lbs_port_common.tcl]

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name port_clk -period $port_period [get_ports port_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the port-clock mux selects port_clk and every clock gate follows its own enable.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan flops take D.
set_case_analysis 0 [get_ports scan_en]
# The timer's clock network ignores the mux's constant select, so core_clk would reach every
# port_clk flop as a second clock. Its arc through the mux is cut to match what case analysis selects.
set_disable_timing -from B1 -to Y [get_cells u_port_clk_mux.u_mux]

apply_environment

# PORT INTERFACE
source /opt/signoff/sdc.tcl
set port_side [at_mean_arrival port_clk]
set core_side [at_mean_arrival core_clk]

set_input_delay  {*}$port_side -max [expr {$port_budget + $top_port_path}] $port_inputs
set_input_delay  {*}$port_side -min $port_hold   $port_inputs
set_output_delay {*}$port_side -max [expr {$port_budget + $top_port_path}] $port_outputs
set_output_delay {*}$port_side -min $port_hold   $port_outputs

# FABRIC, FLOW CONTROL AND REGISTER BUS
set_input_delay  {*}$core_side -max $fabric_budget $fabric_inputs
set_input_delay  {*}$core_side -min $fabric_hold   $fabric_inputs
set_output_delay {*}$core_side -max $fabric_budget $fabric_outputs
set_output_delay {*}$core_side -min $fabric_hold   $fabric_outputs

# SCAN PORTS
# Scan pins come from the top's own registers, as the fabric pins do, and each chain's pins are
# timed on the clock of its flops.
set_input_delay  {*}$port_side -max $fabric_budget [chain_ports in $port_chains]
set_input_delay  {*}$port_side -min $fabric_hold   [chain_ports in $port_chains]
set_output_delay {*}$port_side -max $fabric_budget [chain_ports out $port_chains]
set_output_delay {*}$port_side -min $fabric_hold   [chain_ports out $port_chains]
set_input_delay  {*}$core_side -max $fabric_budget [chain_ports in $core_chains]
set_input_delay  {*}$core_side -min $fabric_hold   [chain_ports in $core_chains]
set_output_delay {*}$core_side -max $fabric_budget [chain_ports out $core_chains]
set_output_delay {*}$core_side -min $fabric_hold   [chain_ports out $core_chains]

# ASYNCHRONOUS PORT RESET
# port_rst_n is asynchronous to both clocks and enters only through the two-flop synchronizers
# of each domain, so it is bounded to one core period and has no hold check.
set_input_delay {*}$port_side 0 [get_ports port_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n] ;# into both synchronizers
set_false_path -hold -from [get_ports port_rst_n]                             ;# asynchronous, no hold relation

# CLOCK CROSSINGS
# port_clk and core_clk are asynchronous. Each crossing goes through a two-flop synchronizer or
# through FIFO storage that is read only after its Gray pointer has been synchronized, so a bound
# of one core period keeps the crossing within one cycle of the receiver, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks port_clk] -to [get_clocks core_clk] ;# ingress data and pointer, egress read pointer
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks port_clk] ;# egress data and pointer, ingress read pointer, core reset
set_false_path -hold -from [get_clocks port_clk] -to [get_clocks core_clk] ;# asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks port_clk] ;# asynchronous clocks
