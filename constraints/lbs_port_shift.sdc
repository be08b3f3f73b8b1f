source [file join [file dirname [info script]] lbs_port_common.tcl]

# CLOCKS
# In shift mode the top drives scan_clk onto the core_clk pin, and the partition's port-clock mux
# carries it onto the port tree too.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the port-clock mux selects the core_clk pin, so every flop shifts on scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

apply_environment

# PORTS
# Every pin is timed against scan_clk with the functional budgets.
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]

# The top times the port pins from its own registers' mean, which in this mode lies ahead of the
# mean here, since the port registers trail behind the port-clock mux and the top's registers lead
# the partitions'. Flat timing of F5 in TF6 read hold into tx_valid from tx_ready 20 ps worse than
# this partition does alone at FF (-8.97 against +11.1 ps), and the scan flops' D inputs, which
# the timer checks in this mode too, by as much. The port inputs hold 20 ps before the mean here,
# and the flow's hold margin of 5 ps comes on top.
set shift_input_lead 20

set_input_delay  {*}$scan_side -max $port_budget $port_inputs
set_input_delay  {*}$scan_side -min [expr {$port_hold - $shift_input_lead}] $port_inputs
set_output_delay {*}$scan_side -max $port_budget $port_outputs
set_output_delay {*}$scan_side -min $port_hold   $port_outputs
set_input_delay  {*}$scan_side -max $fabric_budget $fabric_inputs
set_input_delay  {*}$scan_side -min $fabric_hold   $fabric_inputs
set_output_delay {*}$scan_side -max $fabric_budget $fabric_outputs
set_output_delay {*}$scan_side -min $fabric_hold   $fabric_outputs
set_input_delay  {*}$scan_side -max $fabric_budget [get_ports {scan_in[*]}]
set_input_delay  {*}$scan_side -min $fabric_hold   [get_ports {scan_in[*]}]
set_output_delay {*}$scan_side -max $fabric_budget [get_ports {scan_out[*]}]
set_output_delay {*}$scan_side -min $fabric_hold   [get_ports {scan_out[*]}]

# port_clk reaches only the deselected input of the port-clock mux in this mode, so it takes the
# fabric budget like any other static input.
set_input_delay  {*}$scan_side -max $fabric_budget [get_ports port_clk]
set_input_delay  {*}$scan_side -min $fabric_hold   [get_ports port_clk]

# ASYNCHRONOUS PORT RESET
# port_rst_n is asynchronous and enters only through two-flop synchronizers, so it is bounded
# to one core period and has no hold check.
set_input_delay {*}$scan_side 0 [get_ports port_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports port_rst_n] ;# into both synchronizers
set_false_path -hold -from [get_ports port_rst_n]                             ;# asynchronous, no hold relation
