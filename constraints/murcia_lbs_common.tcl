set_units -time ps -capacitance fF

# BUDGETS
set core_period 941
set port_period 999.9
set scan_period 10000
set port_budget 400
set port_hold   0
set scan_budget 400
set scan_hold   0

# PORT GROUPS
proc port_inputs {port} {
    return [get_ports [list p${port}_rx_valid p${port}_rx_data[*] p${port}_rx_side[*] p${port}_tx_ready]]
}
proc port_outputs {port} {
    return [get_ports [list p${port}_rx_ready p${port}_tx_valid p${port}_tx_data[*] p${port}_tx_side[*]]]
}
set async_inputs  [get_ports {core_rst_n port_rst_n0 port_rst_n1 port_rst_n2 port_rst_n3
                              reg_req reg_we reg_addr[*] reg_wdata[*]}]
set async_outputs [get_ports {reg_ack reg_rdata[*]}]
set scan_inputs   [get_ports {scan_in[*]}]
set scan_outputs  [get_ports {scan_out[*]}]

# Each partition brings its 16 chains out in order, and its chains 0 to 2 are stitched from its
# port_clk flops.
proc partition_port_chains {direction port} {
    set names {}
    foreach chain {0 1 2} {
        lappend names scan_${direction}\[[expr {16 * $port + $chain}]\]
    }
    return [get_ports $names]
}
proc core_scan_ports {direction} {
    set names {}
    for {set chain 0} {$chain < 76} {incr chain} {
        if {$chain >= 64 || $chain % 16 > 2} {
            lappend names scan_${direction}\[$chain\]
        }
    }
    return [get_ports $names]
}

# Chains 0 to 63 pass through to the partitions. The top's own flops, all on core_clk, are stitched
# into chains 64 to 75 by the scan stage, which reads these lists.
set port_chains {}
set core_chains {}
for {set chain 64} {$chain < 76} {incr chain} {
    lappend core_chains $chain
}

# CORNER
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set corner_role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner_role [expr {[regexp -nocase {^(SS|WC|slow)} $::env(SIGNOFF_CORNER)] ? "slow" : "other"}]
} elseif {[info exists ::flow_corner_role]} {
    set corner_role $::flow_corner_role
} else {
    error "murcia_lbs constraints: no corner given (SIGNOFF_ROLE, SIGNOFF_CORNER or flow_corner_role)"
}

# ENVIRONMENT
# The register file macro has only a typical view. At the slow corner its delays are the typical
# ones scaled by 1.5, and at every other corner they are widened by 10% both ways.
set macro_late [expr {$corner_role eq "slow" ? 1.5 : 1.1}]
set macro_early 0.9

proc apply_environment {} {
    global macro_late macro_early
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_load 4 [all_outputs]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    set_timing_derate -early $macro_early -cell_delay [get_lib_cells */fakeregfile_128x64]
    set_timing_derate -late $macro_late -cell_delay [get_lib_cells */fakeregfile_128x64]
    # A flat netlist has no partition cell, and there the partition's own cells take the derates.
    global block_early
    if {[llength [info commands ::sta::pin_sim_logic_value]]} {
        set partition [get_lib_cells -quiet */lbs_port]
        if {[llength $partition]} {
            set_timing_derate -early $block_early -cell_delay $partition
        }
    }
}

# PARTITION OUTPUT ARCS
# The partition's views hold one arc per output, taken from its late paths. Once the tree is
# built, the early side shortens them by the smallest early-to-late ratio over the outputs, which
# the partition's abstract stage writes beside each view: the session's corner's at sign-off, the
# least of all three where the flow loads several.
set block_early 0.95
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/lbs_port_views"}]
    set corners {SS TT FF}
    if {[info exists ::env(SIGNOFF_CORNER)] && $::env(SIGNOFF_CORNER) in $corners} {
        set corners [list $::env(SIGNOFF_CORNER)]
    }
    # Without the views there (an early run names the partition by its pins alone), nothing is
    # shortened.
    set ratios {}
    foreach corner $corners {
        set report $views/lbs_port_${corner}_early.rpt
        if {![file exists $views/lbs_port_${corner}.lib]} {
            continue
        }
        if {![file readable $report]} {
            error "murcia_lbs constraints: no $report beside the view"
        }
        set in [open $report r]
        if {![regexp {^lbs_port_\S+ early (\S+)$} [string trim [read $in]] -> ratio]} {
            error "murcia_lbs constraints: unparsed $report"
        }
        close $in
        lappend ratios $ratio
    }
    if {[llength $ratios]} {
        set block_early [expr {0.95 * [tcl::mathfunc::min {*}$ratios]}]
    }
}
