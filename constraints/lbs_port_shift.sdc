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

# SCAN FLOPS' D INPUTS
# scan_en holds the SE pin of every stitched scan flop at 1, so the flop takes SI and its D input
# is deselected. The cell's timing model checks D whatever SE is, so the checks at D are cut where
# SE simulates to 1 under this mode's case analysis. A flop whose SE is not held at 1 keeps them.
if {[llength [info commands ::sta::pin_sim_logic_value]]} {
    set deselected {}
    foreach flop [get_cells -hierarchical -filter "ref_name == SDFHx1_ASAP7_75t_R"] {
        if {[sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "lib_pin_name == SE"]] eq "1"} {
            lappend deselected [get_pins -of_objects $flop -filter "lib_pin_name == D"]
        }
    }
    # Before the scan stage the netlist has no scan flop.
    if {[llength $deselected]} {
        set_false_path -to $deselected ;# SE held at 1: the scan mux passes SI, never D
    }
}

# PORTS
# Every pin is timed against scan_clk with the functional budgets.
source /opt/signoff/sdc.tcl
set scan_side [at_mean_arrival scan_clk]


set_input_delay  {*}$scan_side -max $port_budget $port_inputs
set_input_delay  {*}$scan_side -min $port_hold   $port_inputs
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
