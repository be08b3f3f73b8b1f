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

# PARTITION INPUTS INTO DESELECTED D PINS
# The same holds inside each partition, but its view keeps the functional checks at its input pins.
# The partition's abstract stage lists the inputs whose every functional endpoint is the D pin of a
# scan flop with SE at 1 in this mode, and those pins' checks are cut here. Without the views (an
# early run names the partition by its pins alone) there is nothing to cut.
set port_views {}
foreach partition {u_port0 u_port1 u_port2 u_port3} {
    set cell [get_cells -quiet $partition]
    if {[llength $cell] && ![get_property $cell is_hierarchical]} {
        lappend port_views $partition
    }
}
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/lbs_port_views"}]
set view_cut 0
if {[llength $port_views] && [file exists $views/lbs_port_SS.lib]} {
    set view_cut 1
    set cut_report $views/lbs_port_shift_cut.rpt
    if {![file readable $cut_report]} {
        error "murcia_lbs shift constraints: no $cut_report"
    }
    # The MAC's inputs among them (rx_valid, rx_data, rx_side and tx_ready) are captured at the
    # view on scan_clk_port, and the ports below are timed against that clock too, so every cut
    # path lies inside one clock.
    set in [open $cut_report r]
    set cut_pins {}
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^shift cut (\S+)$} $line -> name]} {
            error "murcia_lbs shift constraints: unparsed line in $cut_report: $line"
        }
        foreach partition $port_views {
            lappend cut_pins [get_pins $partition/$name]
        }
    }
    close $in
    if {[llength $cut_pins]} {
        set_false_path -to $cut_pins ;# SE held at 1 inside the partition: only SI is used
    }
}

# PARTITION PORT CLOCKS
# The views keep each partition's port registers at its port_clk pin, where scan_clk_port is
# created. In shift mode those registers are clocked from the partition's core_clk pin through its
# port-clock mux, so scan_clk_port takes as source latency the clock's arrival at a partition's
# core_clk pin plus the port registers' mean insertion from there, which the partition's views
# give for each corner. The least over the four partitions and the loaded corners is taken for
# hold and the largest for setup; they lie about 4 ps apart at one corner. Before the tree it is 0.
source /opt/signoff/sdc.tcl
lassign [::clock_arrival::measure scan_clk] name pins means
# A flat netlist clocks the port registers through the mux itself, and scan_clk_port reaches none.
if {[dict size $means] && [llength $port_views]} {
    set insertion_report $views/lbs_port_shift_clock.rpt
    if {![file readable $insertion_report]} {
        error "murcia_lbs shift constraints: no $insertion_report"
    }
    set in [open $insertion_report r]
    set port_insertion {}
    foreach line [split [string trim [read $in]] \n] {
        if {![regexp {^port_clk shift (\S+) registers \S+ to \S+ ps, mean (\S+)$} $line -> corner mean]} {
            error "murcia_lbs shift constraints: unparsed line in $insertion_report: $line"
        }
        dict set port_insertion $corner $mean
    }
    close $in

    # Every arrival is read before the first latency is set, since setting one clears them.
    set latencies {}
    foreach partition $port_views {
        set arrivals [::clock_arrival::at_vertex [lindex [[get_pins $partition/core_clk] vertices] 0] rise]
        if {![dict exists $arrivals scan_clk]} {
            error "murcia_lbs shift constraints: scan_clk does not reach $partition/core_clk"
        }
        dict for {corner seconds} [dict get $arrivals scan_clk] {
            # A session with one corner names its scene default, and SIGNOFF_CORNER names the corner.
            if {![dict exists $port_insertion $corner] && [info exists ::env(SIGNOFF_CORNER)]} {
                set corner $::env(SIGNOFF_CORNER)
            }
            if {![dict exists $port_insertion $corner]} {
                error "murcia_lbs shift constraints: $insertion_report has no corner $corner"
            }
            dict lappend latencies $partition [expr {[sta::time_sta_ui $seconds] + [dict get $port_insertion $corner]}]
        }
    }
    set values [concat {*}[dict values $latencies]]
    set_clock_latency -source -min [tcl::mathfunc::min {*}$values] [get_clocks scan_clk_port]
    set_clock_latency -source -max [tcl::mathfunc::max {*}$values] [get_clocks scan_clk_port]
}

# PORTS
# Every pin is timed against scan_clk with the functional budgets, counted from the mean arrival
# at the top's registers. The MAC's inputs are the exception where the partitions are views: they
# reach only the partitions' port pins, which scan_clk_port captures, so they are timed against
# scan_clk_port, as they are against the port clock in functional mode. Without that a path from
# such a pin would cross from scan_clk to scan_clk_port, and its cut above would leave the
# crossing unbounded (CR2). Without the views (the flat netlist, an early run) scan_clk_port
# reaches no register and nothing is cut, so there they keep scan_clk.
set scan_side [at_mean_arrival scan_clk]
set mac_side [expr {$view_cut ? [list -clock [get_clocks scan_clk_port]] : $scan_side}]
foreach port {0 1 2 3} {
    set_input_delay  {*}$mac_side -max $port_budget [port_inputs $port]
    set_input_delay  {*}$mac_side -min $port_hold   [port_inputs $port]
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
