# A pin's latency is the middle of its early and late rising arrivals of the clock, as the finish
# stage takes it. Each session has one corner, so the paths are told apart by their clock alone.
proc clock_arrival {pin clock} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> path_clock] && $path_clock eq $clock} {
                lappend times [$path arrival]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [sta::time_sta_ui [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]]
}

# Latencies of the clock's register pins in three groups: flops, the clock pins of the cells named
# in blocks (macros and hardened blocks), and clock gates, which are no sinks of the tree. A pin
# that the clock does not reach goes to a list of its group's own.
proc register_latencies {clock blocks} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set found {flops {} blocks {} gates {} flops_unreached {} blocks_unreached {} gates_unreached {}}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {$cell in $blocks} {
            set group blocks
        } elseif {[string match ICG* $cell]} {
            set group gates
        } else {
            set group flops
        }
        set arrival [clock_arrival $pin $clock]
        if {$arrival eq ""} {
            dict lappend found ${group}_unreached [get_full_name $pin]
        } else {
            dict lappend found $group [list [get_full_name $pin] $arrival]
        }
    }
    return $found
}

# Figures of one group of pins: count, earliest, latest, mean and spread.
proc latency_figures {prefix pins} {
    puts "figure $prefix/count [llength $pins]"
    if {![llength $pins]} {
        return
    }
    set sorted [lsort -real -index 1 $pins]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [lindex $pin 1]}]
    }
    puts [format "figure %s/earliest_ps %.1f" $prefix $early]
    puts [format "figure %s/latest_ps %.1f" $prefix $late]
    puts [format "figure %s/mean_ps %.1f" $prefix [expr {$sum / [llength $pins]}]]
    puts [format "figure %s/spread_ps %.1f" $prefix [expr {$late - $early}]]
    puts "figure $prefix/earliest_pin $early_pin"
    puts "figure $prefix/latest_pin $late_pin"
}

# Figures of the clock's registers, and every pin's latency in a report.
proc clock_figures {prefix latencies report} {
    latency_figures $prefix/flops [dict get $latencies flops]
    latency_figures $prefix/blocks [dict get $latencies blocks]
    set out [open $report w]
    foreach group {flops blocks gates} {
        puts "figure $prefix/${group}_unreached [llength [dict get $latencies ${group}_unreached]]"
        foreach entry [lsort -real -index 1 [dict get $latencies $group]] {
            puts $out [format "%-7s %8.1f ps  %s" $group [lindex $entry 1] [lindex $entry 0]]
        }
        foreach name [dict get $latencies ${group}_unreached] {
            puts $out [format "%-7s unreached  %s" $group $name]
        }
    }
    close $out
}

# Parasitic annotation. Cells whose output is left open (the clock tree's dummy loads) have no net
# to annotate, so only a driver with loads counts as missing.
proc annotation_figures {prefix} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
            -> unannotated listed partial]} {
        error "no annotation summary from report_parasitic_annotation"
    }
    set missing 0
    foreach name $listed {
        foreach net [get_nets -quiet -of_objects [get_pins $name]] {
            if {[llength [get_pins -quiet -of_objects $net]] > 1} {
                incr missing
                break
            }
        }
    }
    puts "figure $prefix/unannotated_drivers $unannotated"
    puts "figure $prefix/unannotated_loaded_drivers $missing"
    puts "figure $prefix/partially_annotated_drivers $partial"
}

# In shift mode the constraints hold scan_en at 1, which reaches every clock gate's SE too, and
# OpenSTA then passes no edge through the gate, so the registers behind it would go untimed. The
# hold moves onto the scan flops' own SE pins and leaves the gates' SE free, as sign-off times them.
proc free_clock_gates {} {
    global scan
    set flops [get_cells -hierarchical -filter "ref_name == $scan(scan_flop)"]
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    if {![llength $flops] || ![llength $gates]} {
        error "no scan flops or no clock gates to free"
    }
    unset_case_analysis [get_ports $scan(enable)]
    foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == SE"] {
        unset_case_analysis $pin
    }
    set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
    puts "figure $::prefix/freed_clock_gates [llength $gates]"
}
