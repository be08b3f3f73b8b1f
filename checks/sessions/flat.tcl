source flow/common.tcl
source flow/lbs_port.cfg.tcl
source checks/sessions/measure.tcl
source checks/sessions/partition_sdc.tcl
set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set prefix  flat/$mode/$corner
set reports $::env(CHECK_REPORTS)
set copies  {u_port0 u_port1 u_port2 u_port3}
file mkdir $reports

# LIBRARIES AND NETLISTS
# The partition's Liberty views are not read, so every u_portN links to the partition's netlist.
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::env(SIGNOFF_CORNER) $corner
suppress_msg 1212
foreach vt $cfg(vts) {
    foreach lib [cell_libs $corner $vt] {
        read_liberty $lib
    }
}
read_liberty $macro_lib
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PORT_NETLIST)
link_design murcia_lbs
foreach copy $copies {
    if {[get_property [get_cells $copy] ref_name] ne "lbs_port" || [llength [get_cells -quiet $copy/*]] == 0} {
        error "$copy did not link to the partition's netlist"
    }
}
puts "figure $prefix/instances [llength [get_cells -hierarchical *]]"

# PARASITICS
# One flat SPEF, in which every net that crosses a partition's pin is one net (checks/merge_spef.py).
# Read as two SPEFs, such a net keeps only the piece on the top's side, without the driver or the
# loads inside the partition, and was timed with no top-level wire at all.
read_spef $::env(CHECK_FLAT_SPEF)
annotation_figures $prefix

# CONSTRAINTS
set partition_records [partition_sdc::read_records constraints/lbs_port_$mode.sdc]
set top_records [partition_sdc::read_records constraints/murcia_lbs_$mode.sdc]
set carried 0
foreach copy $copies {
    foreach command [partition_sdc::commands $partition_records $top_records $copy structure] {
        puts "carried: [partition_sdc::describe $command]"
        {*}$command
        incr carried
    }
}

# TOP PORT REFERENCE
# A top port's budget counts from the mean arrival at the top's own registers, as in the top's
# sign-off, where the partitions are views. The flat netlist shows the partitions' registers as
# well, so the arrival measurement that the top's SDC sources leaves them out here. It leaves the
# macros' clock pins out too, as the top's sign-off does with every block; this timer has no
# database to tell it which cells are blocks. A clock with no register in the top, a port clock,
# keeps the partitions' registers, which its view puts at the partition's pin.
proc top_registers_only {} {
    if {[info commands ::clock_arrival::every_latency] ne ""} {
        rename ::clock_arrival::every_latency {}
    }
    rename ::clock_arrival::latencies ::clock_arrival::every_latency
    proc ::clock_arrival::latencies {{skip {}}} {
        set found {}
        dict for {clock pins} [every_latency [concat $skip $::floorplan(macro)]] {
            set own {}
            dict for {pin corners} $pins {
                if {![regexp {^u_port\d+/} [sta::get_full_name $pin]]} {
                    dict set own $pin $corners
                }
            }
            dict set found $clock [expr {[dict size $own] ? $own : $pins}]
        }
        return $found
    }
}
rename ::source ::tcl_source
proc ::source {args} {
    set result [uplevel 1 [list ::tcl_source {*}$args]]
    if {[file normalize [lindex $args end]] eq "/opt/signoff/sdc.tcl"} {
        top_registers_only
    }
    return $result
}

# The top's set_load is timed wrongly until its SPEF is read again.
set ::clock_tree_built 1
read_sdc constraints/murcia_lbs_$mode.sdc
rename ::source {}
rename ::tcl_source ::source
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_FLAT_SPEF)

# The clocks are mapped from their arrivals, so every copy's commands are made before any of them
# changes the timing.
sta::worst_slack_cmd max
set commands {}
foreach copy $copies {
    lappend commands {*}[partition_sdc::commands $partition_records $top_records $copy exceptions]
}
foreach command $commands {
    if {[lindex $command 0] eq "set_case_analysis"} {
        foreach pin [lindex $command 2] {
            set held [sta::pin_sim_logic_value $pin]
            if {$held in {0 1} && $held ne [lindex $command 1]} {
                error "the top holds [get_full_name $pin] at $held, the partition at [lindex $command 1]"
            }
        }
    }
    puts "carried: [partition_sdc::describe $command]"
    {*}$command
    incr carried
}
puts "figure $prefix/carried_constraints $carried"
if {$mode eq "shift"} {
    free_clock_gates
}

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# SLACK
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_cmd $side]
    if {$worst > 1e20} {
        puts "figure $prefix/${check}_wns_ps none"
        continue
    }
    puts [format "figure %s/%s_wns_ps %.2f" $prefix $check [sta::time_sta_ui $worst]]
    puts [format "figure %s/%s_tns_ps %.2f" $prefix $check [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1]
    puts "figure $prefix/${check}_worst_pin [get_full_name [[lindex $ends 0] pin]]"
    report_checks -path_delay $side -group_path_count 20 -sort_by_slack -format end > $reports/${mode}_${corner}_${check}_ends.rpt
    report_checks -path_delay $side -group_path_count 3 -sort_by_slack -fields {slew cap} -format full_clock_expanded \
        > $reports/${mode}_${corner}_${check}_paths.rpt
}

# Each copy's worst slack, on the paths that end at its registers and macros.
set endpoints {}
foreach pin [all_registers -data_pins] {
    if {[regexp {^(u_port\d+)/} [get_full_name $pin] -> copy]} {
        dict lappend endpoints $copy $pin
    }
}
foreach copy $copies {
    foreach {check side} {setup max hold min} {
        set ends [find_timing_paths -path_delay $side -to [dict get $endpoints $copy] -sort_by_slack -group_path_count 1]
        if {![llength $ends]} {
            puts "figure $prefix/$copy/${check}_wns_ps none"
        } else {
            puts [format "figure %s/%s/%s_wns_ps %.2f" $prefix $copy $check [sta::time_sta_ui [[lindex $ends 0] slack]]]
        }
    }
}

# CLOCK TREE ACROSS THE HIERARCHY
# From the top's core_clk port to every flop of the top and of the four copies.
if {$mode eq "func"} {
    set latencies [register_latencies core_clk $floorplan(macro)]
    clock_figures $prefix/core_clk $latencies $reports/${mode}_${corner}_core_clk.rpt
    foreach unit [concat top $copies] {
        set pins {}
        foreach entry [dict get $latencies flops] {
            set owner [expr {[regexp {^(u_port\d+)/} [lindex $entry 0] -> copy] ? $copy : "top"}]
            if {$owner eq $unit} {
                lappend pins $entry
            }
        }
        latency_figures $prefix/core_clk/$unit $pins
    }
}

puts "figure $prefix/complete 1"
