source [file join [file dirname [info script]] murcia_lbs_common.tcl]

# CLOCKS
# In shift mode the root mux u_clk_mux puts scan_clk on the core_clk tree, and so on every
# partition's core_clk pin. Inside each partition the port-clock mux then drives the port tree from
# that pin, but the abstract still shows the port tree's root as its port_clk pin. A copy of
# scan_clk with the same edges, scan_clk_port, is therefore created at those four pins, so the
# port-clock chains (scan_in and scan_out 0 to 2 of each partition) and the port pins are timed on
# it. It is a clock of its own because its source latency is set below, once the tree is built.
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
create_clock -name scan_clk_port -period $scan_period \
    [get_pins {u_port0/port_clk u_port1/port_clk u_port2/port_clk u_port3/port_clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the root mux and the partitions' port-clock muxes select scan_clk.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every clock gate is open and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]
# core_clk is held low while the chains shift, and the root mux deselects it.
set_case_analysis 0 [get_ports core_clk]

apply_environment

# PARTITION PORT CLOCKS
# The views keep each partition's port registers at its port_clk pin, where scan_clk_port is
# created. In shift mode those registers are clocked from the partition's core_clk pin through its
# port-clock mux, and the top's tree is balanced so that the partitions' registers meet its own. So
# scan_clk_port takes the mean arrival at the top's registers as source latency: the least over the
# loaded corners for hold and the largest for setup. Before the tree it is 0.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure scan_clk] name pins means
# Implementation margin, never set at sign-off or in the hand-off SDC: only the flow's ECO rounds
# set flow_port_shift_lag_ps (flow/murcia_lbs.cfg.tcl), by which flat timing found the partitions'
# port registers clocked after that mean in this mode, so that shift-mode hold into them is
# repaired against their real clock.
set port_shift_lag [expr {[info exists ::flow_port_shift_lag_ps] ? $::flow_port_shift_lag_ps : 0.0}]
if {[dict size $means]} {
    set means [lmap corner [dict keys $means] {mean_clock_arrival scan_clk $corner}]
    set_clock_latency -source -min [expr {[tcl::mathfunc::min {*}$means] + $port_shift_lag}] [get_clocks scan_clk_port]
    set_clock_latency -source -max [expr {[tcl::mathfunc::max {*}$means] + $port_shift_lag}] [get_clocks scan_clk_port]
}

# PORTS
# Every pin is timed against scan_clk with the functional budgets, counted from the mean arrival
# at the top's registers.
set scan_side [at_mean_arrival scan_clk]
foreach port {0 1 2 3} {
    set_input_delay  {*}$scan_side -max $port_budget [port_inputs $port]
    set_input_delay  {*}$scan_side -min $port_hold   [port_inputs $port]
    set_output_delay {*}$scan_side -max $port_budget [port_outputs $port]
    set_output_delay {*}$scan_side -min $port_hold   [port_outputs $port]
    set_input_delay  {*}$scan_side -max $scan_budget [partition_port_chains in $port]
    set_input_delay  {*}$scan_side -min $scan_hold   [partition_port_chains in $port]
    set_output_delay {*}$scan_side -max $scan_budget [partition_port_chains out $port]
    set_output_delay {*}$scan_side -min $scan_hold   [partition_port_chains out $port]
}

# The MACs hold port_clk0 to port_clk3 low in this mode, and inside each partition they reach only
# the deselected input of the port-clock mux. They are not held by case analysis, because the
# constant would reach the port_clk pins and stop scan_clk there, so they take the port budget
# like any other static port input.
foreach port {0 1 2 3} {
    set_input_delay {*}$scan_side -max $port_budget [get_ports port_clk$port]
    set_input_delay {*}$scan_side -min $port_hold   [get_ports port_clk$port]
}

set_input_delay  {*}$scan_side -max $scan_budget [core_scan_ports in]
set_input_delay  {*}$scan_side -min $scan_hold   [core_scan_ports in]
set_output_delay {*}$scan_side -max $scan_budget [core_scan_ports out]
set_output_delay {*}$scan_side -min $scan_hold   [core_scan_ports out]

# ASYNCHRONOUS PORTS
# The zero delays only give these ports a clock. The bounds below take their place.
set_input_delay  {*}$scan_side 0 $async_inputs
set_output_delay {*}$scan_side 0 $async_outputs
# The resets enter only through two-flop synchronizers. reg_we, reg_addr and reg_wdata are held
# by the master from before reg_req until reg_ack and are captured only after reg_req has passed
# its synchronizer. So each input is bounded to one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs
# reg_ack and reg_rdata come from core_clk registers, and the master reads reg_rdata only after
# it has synchronized reg_ack, so each output is bounded to one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
