# UNITS
set_units -time ps -capacitance fF

# BUDGETS
set core_period   941
set port_period   999.9
set port_budget   400
set port_hold     0

# The specification's port budget holds at the top's pins. Between those and the partition's pins
# each port signal passes the top's port buffer (BUFx2, about 30 ps at SS) and a short wire, so the
# partition's port paths are closed against 40 ps more.
set top_port_path 40

# Fabric, flow-control and register-bus pins are registered on both sides of the boundary, so a
# path that crosses it holds only a flop, a pin buffer and the wire between. Each side gets 40% of
# the core period and the rest is left to the top's channel.
set fabric_budget [expr {0.4 * $core_period}]
set fabric_hold   0

# Chains stitched from port_clk flops. The scan stage reads this list, and the other chains hold
# core_clk flops.
set port_chains {0 1 2}

# PORT GROUPS
set port_inputs    [get_ports {rx_valid rx_data[*] rx_side[*] tx_ready}]
set port_outputs   [get_ports {rx_ready tx_valid tx_data[*] tx_side[*]}]
set fabric_inputs  [get_ports {core_rst_n fab_rx_valid fab_rx_data[*] fab_rx_hdr[*] fab_beat[*] fab_room[*]
                               crd_in[*] want_in[*] rb_valid rb_we rb_addr[*]}]
set fabric_outputs [get_ports {fab_tx_valid fab_tx_data[*] fab_tx_hdr[*] crd_out_valid crd_out_src[*]
                               want_out[*] rb_rdata[*]}]

proc chain_ports {direction chains} {
    set names {}
    foreach chain $chains {
        lappend names scan_${direction}\[$chain\]
    }
    return [get_ports $names]
}
set core_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain ni $port_chains} {
        lappend core_chains $chain
    }
}

# DERATES
# The macro has only a typical view. At the slow corner its delays are the typical ones scaled by
# 1.5, and at every other corner they are widened by 10%.
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner_role [expr {[regexp {^(SS|WC)} $::env(SIGNOFF_CORNER)] ? "slow" : "other"}]
} elseif {[info exists ::flow_corner_role]} {
    set corner_role $::flow_corner_role
} else {
    error "lbs_port constraints: no corner given (SIGNOFF_ROLE, SIGNOFF_CORNER or flow_corner_role)"
}
set macro_late [expr {$corner_role eq "slow" ? 1.5 : 1.1}]

proc apply_environment {} {
    global macro_late
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early 0.9 -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeregfile_128x64]
}
