source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]

# At the top, VIEWS_DIR names the partition's views that the top reads, so the top's own views
# go to ABSTRACT_OUT.
set source_odb $::env(ABSTRACT_SOURCE)
set views      [expr {[info exists ::env(ABSTRACT_OUT)] ? $::env(ABSTRACT_OUT) : $::env(VIEWS_DIR)}]
set view       $::env(ABSTRACT_VIEW)
file mkdir $views

# LEF
if {$view eq "lef"} {
    read_db $source_odb
    write_abstract_lef -bloat_occupied_layers $views/$design.lef.tmp
    file rename -force $views/$design.lef.tmp $views/$design.lef
    exit
}

# CONSTRAINTS WITHOUT DRIVERS
# write_timing_model adds an input's driving cell to every arc from that input, the clock pins'
# drivers too, so the top would read hold about 25 ps better than flat timing. The views are made
# from a copy of the partition's functional constraints with every set_driving_cell line removed.
set sdc_dir $views/sdc
file mkdir $sdc_dir
set removed 0
foreach path [list $cfg(sdc) [file join [file dirname $cfg(sdc)] ${design}_common.tcl]] {
    set in [open $path r]
    set lines {}
    foreach line [split [read $in] \n] {
        if {[regexp {^\s*set_driving_cell\M} $line]} {
            if {[string index [string trimright $line] end] eq "\\"} {
                error "$path: a set_driving_cell that continues on the next line can't be removed"
            }
            incr removed
            continue
        }
        lappend lines $line
    }
    close $in
    # The corners' sessions run side by side and write the same text, each through a file of its
    # own that it then renames, so that none reads a half-written copy.
    set out [open $sdc_dir/[file tail $path].$view.tmp w]
    puts -nonewline $out [join $lines \n]
    close $out
    file rename -force $sdc_dir/[file tail $path].$view.tmp $sdc_dir/[file tail $path]
}
if {!$removed} {
    error "the partition's constraints hold no set_driving_cell, so the views would be made from them unchanged"
}
set view_sdc $sdc_dir/[file tail $cfg(sdc)]

# ONE CORNER A SESSION
# With several corners loaded, every view would get the slow corner's clock-to-output.
set role [dict get {SS slow TT typical FF fast} $view]
set ::env(SIGNOFF_ROLE)   $role
set ::env(SIGNOFF_CORNER) $view
set flow_corner_role [expr {$role eq "slow" ? "slow" : "other"}]

load_libraries [list $view] $cfg(vts)
read_db $source_odb
source $platform_dir/setRC.tcl
read_constraints $view_sdc
if {[llength [get_cells -quiet -hierarchical *]] == 0} {
    error "$source_odb has no instances"
}

# A routed partition is timed on its extracted parasitics.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
    read_spef $::env(ABSTRACT_SPEF)
} else {
    estimate_parasitics -placement
}
# PROPAGATED AND IDEAL CLOCKS
# Once the partition has its tree, core_clk is propagated, so that the top can balance its own
# registers against the partition's insertion delay. The port clock stays ideal: the port budget
# counts from the mean arrival at the port registers, which the top can't see inside the view, so
# the view gives the port pins' arcs as if every port register were clocked at that mean.
set clocks $::env(ABSTRACT_CLOCKS)
if {$clocks eq "propagated"} {
    foreach clock [all_clocks] {
        if {[get_name $clock] ni $abstract(ideal_clocks)} {
            set_propagated_clock $clock
        }
    }
} elseif {$clocks ne "ideal"} {
    error "ABSTRACT_CLOCKS is ideal or propagated, not $clocks"
}
set_clock_latency -source 0 [all_clocks]

set lib_name ${design}_${view}
set lib_path $views/$lib_name.lib
write_timing_model -library_name $lib_name -cell_name $design $lib_path.tmp
write_sdc $sdc_dir/${lib_name}_as_read.sdc

# CHECK MARGINS WITH DERATES
# write_timing_model sets the derates aside, and the top's cell derates don't reach check arcs, so
# each setup and hold value is measured again with the derates in place: the worst of
# data - clock + check (setup) or clock - data + check (hold) over the paths from the pin. Without
# derates this gives write_timing_model's own values.
proc check_margins {port} {
    set found {}
    set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set start [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
            if {$start eq "NULL"} {
                continue
            }
            set at_pin [$start arrival]
            foreach end [find_timing_paths -path_delay $side -${rf}_from $port -group_path_count 50 \
                             -endpoint_path_count 1 -sort_by_slack] {
                if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
                    continue
                }
                set data [expr {[$end data_arrival_time] - $at_pin}]
                set clock [$end target_clk_delay]
                set value [sta::time_sta_ui [expr {$side eq "max" ? $data - $clock + [$end margin]
                                                                 : $clock - $data + [$end margin]}]]
                set key [list [get_name [$end target_clk]] [expr {$side eq "max" ? "setup" : "hold"}] $rf]
                if {![dict exists $found $key] || $value > [dict get $found $key]} {
                    dict set found $key $value
                }
            }
        }
    }
    return $found
}

# The top's own views keep write_timing_model's values, since the margins of its 1,300 inputs
# would be measured on the whole top, and so do the views with ideal clocks that CI makes.
set derated_checks [expr {[info exists abstract(derated_checks)] && $abstract(derated_checks) && $clocks eq "propagated"}]
set margins {}
if {$derated_checks} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    foreach port [all_inputs] {
        if {[get_full_name $port] ni $clock_ports} {
            dict set margins [get_full_name $port] [check_margins $port]
        }
    }
}

# EARLY OUTPUT ARCS
# The outputs' arcs come from the late paths alone (upper pin capacitances, slow slews), and the
# top times hold on them. The smallest ratio of an output's early arrival to its late one, without
# derates, goes to the top, which shortens the views' early arcs by it.
if {$derated_checks} {
    sta::unset_timing_derate_cmd
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set ratio 1.0
    foreach port [all_outputs] {
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach rf {rise fall} {
            set late [sta::vertex_worst_arrival_path_rf $vertex $rf max]
            set early [sta::vertex_worst_arrival_path_rf $vertex $rf min]
            if {$late ne "NULL" && $early ne "NULL" && [$late arrival] > 0} {
                set ratio [expr {min($ratio, [$early arrival] / [$late arrival])}]
            }
        }
    }
    apply_environment
    set out [open $views/${lib_name}_early.rpt w]
    puts $out [format "%s early %.4f" $lib_name $ratio]
    close $out
}

# REGISTER LATENCY
# The top balances its own registers against the latency that this view puts behind each
# propagated clock pin, measured here with the view's constraints (no driving cell, so a sharp
# edge at the pin, as the top's trunk gives it).
if {$clocks eq "propagated"} {
    source flow/clock_taps.tcl
    set out [open $views/${lib_name}_clock.rpt.tmp w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        if {$name in $abstract(ideal_clocks)} {
            continue
        }
        set times {}
        foreach pin [all_registers -clock $name -clock_pins] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend times [clock_arrival $pin $view]
            }
        }
        set times [lsort -real $times]
        puts $out [format "%s %s registers %.1f to %.1f ps, mean %.1f" $name $view [lindex $times 0] \
            [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
    }
    close $out
    file rename -force $views/${lib_name}_clock.rpt.tmp $views/${lib_name}_clock.rpt
}

# FUNCTIONAL ENDPOINTS OF THE INPUTS
# The endpoints of each input's hold paths in functional mode, for the shift-mode cut below. They
# are found here, before the shift-mode case analysis moves the port registers onto core_clk. An
# input with none (a clock, or one cut for hold already) is left alone there.
if {$view eq "SS"} {
    set input_endpoints {}
    foreach port [all_inputs] {
        dict set input_endpoints [get_name $port] [lmap path [find_timing_paths -from $port -path_delay min \
                -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            get_full_name [get_property $path endpoint]
        }]
    }
}

# SHIFT-MODE PORT REGISTERS
# In shift mode the port-clock mux hands the core_clk pin's clock to the port tree. The top's shift
# constraints clock the port_clk pin of this view at the mean written here.
if {$clocks eq "propagated" && [info exists abstract(port_mux)]} {
    set port_registers [all_registers -clock port_clk -clock_pins]
    unset_disable_timing -from $abstract(port_mux_test) -to $abstract(port_mux_out) [get_cells $abstract(port_mux)]
    set_case_analysis 1 [get_ports test_mode]
    set times [lsort -real [lmap pin $port_registers {clock_arrival $pin $view}]]
    set shift_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set out [open $views/${lib_name}_shift_clock.rpt.tmp w]
    puts $out [format "port_clk shift %s registers %.1f to %.1f ps, mean %.1f" $view [lindex $times 0] \
        [lindex $times end] $shift_mean]
    close $out
    puts [format "abstract: %s shift-mode port registers %.1f to %.1f ps from the core_clk pin (mean %.1f)" \
        $view [lindex $times 0] [lindex $times end] $shift_mean]
    file rename -force $views/${lib_name}_shift_clock.rpt.tmp $views/${lib_name}_shift_clock.rpt
}

# SHIFT-MODE INPUTS INTO DESELECTED D PINS
# With scan_en at 1 every stitched scan flop takes SI, and the partition's shift constraints cut
# its D checks. An input whose every endpoint is such a D pin has no path that shift mode uses, yet
# the view keeps its functional checks, so the top's shift constraints cut the checks at that pin.
# The list is structural and the same at every corner, so the slow corner's session writes it.
if {$view eq "SS"} {
    set_case_analysis 1 [get_ports $scan(enable)]
    set_case_analysis 1 [get_ports test_mode]
    set deselected {}
    foreach flop [get_cells -hierarchical -filter "ref_name == $scan(scan_flop)"] {
        if {[sta::pin_sim_logic_value [get_pins -of_objects $flop -filter "lib_pin_name == SE"]] eq "1"} {
            dict set deselected [get_full_name [get_pins -of_objects $flop -filter "lib_pin_name == D"]] 1
        }
    }

    set cut {}
    dict for {name endpoints} $input_endpoints {
        if {![llength $endpoints]} {
            continue
        }
        set used 0
        foreach pin $endpoints {
            if {![dict exists $deselected $pin]} {
                set used 1
                break
            }
        }
        if {!$used} {
            lappend cut $name
        }
    }
    set out [open $views/${design}_shift_cut.rpt.tmp w]
    foreach name $cut {
        puts $out "shift cut $name"
    }
    close $out
    file rename -force $views/${design}_shift_cut.rpt.tmp $views/${design}_shift_cut.rpt
    puts "abstract: [llength $cut] of [llength [all_inputs]] inputs reach only deselected D pins in shift mode"
}

# CLOCK TREE PATHS OF IDEAL CLOCKS
# This OpenSTA writes an ideal clock's net delay as clock tree paths (1.6 ns on port_clk before the
# tree) while its arcs count from the ideal edge. The top would subtract one from the other and see
# tx_data 1.45 ns before the clock edge, so the tree paths of every ideal clock pin are removed.

# The end of the group whose opening brace is at or after start.
proc group_end {text start} {
    set depth 0
    for {set at [string first "\{" $text $start]} {$at < [string length $text]} {incr at} {
        set char [string index $text $at]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}"} {
            incr depth -1
            if {$depth == 0} {
                return $at
            }
        }
    }
    error "an unclosed group in the Liberty view"
}

# CHECK VALUES
# The clock of each check arc is named by its pin, the clock's source.
if {$derated_checks} {
    set clock_pins {}
    foreach clock [all_clocks] {
        dict set clock_pins [get_full_name [get_property $clock sources]] [get_name $clock]
    }
    set value_pattern {_constraint\(scalar\) \{\s*values\("([^"]+)"\)}
    set in [open $lib_path.tmp r]
    set text [read $in]
    close $in
    set changed 0
    set largest 0.0
    dict for {name found} $margins {
        set pin_start [string first "pin(\"$name\")" $text]
        if {$pin_start < 0} {
            error "$lib_name has no pin $name"
        }
        set pin_end [group_end $text $pin_start]
        set group [string range $text $pin_start $pin_end]
        set at 0
        while {[set start [string first "timing() \{" $group $at]] >= 0} {
            set end [group_end $group $start]
            set timing [string range $group $start $end]
            if {[regexp {related_pin : "([^"]+)";\s*timing_type : (setup|hold)_rising;} $timing -> related check]} {
                foreach rf {rise fall} {
                    set key [list [dict get $clock_pins $related] $check $rf]
                    if {![dict exists $found $key] || ![regexp -indices "${rf}$value_pattern" $timing -> number]} {
                        error "$lib_name: no $rf $check value for $name against $related"
                    }
                    set value [dict get $found $key]
                    set largest [expr {max($largest, abs($value - [string range $timing {*}$number]))}]
                    set timing [string replace $timing {*}$number [format %.5f $value]]
                    incr changed
                }
                set group [string replace $group $start $end $timing]
                set end [expr {$start + [string length $timing] - 1}]
            }
            set at [expr {$end + 1}]
        }
        set text [string replace $text $pin_start $pin_end $group]
    }
    set out [open $lib_path.tmp w]
    puts -nonewline $out $text
    close $out
    puts [format "abstract: %d check values of %s with the derates, the largest change %.2f ps; outputs' early ratio %.4f" \
        $changed $lib_name $largest $ratio]
}

if {$clocks eq "ideal"} {
    set ideal_pins [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
} else {
    set ideal_pins [lmap clock $abstract(ideal_clocks) {get_full_name [get_property [get_clocks $clock] sources]}]
}
set in [open $lib_path.tmp r]
set text [read $in]
close $in
set removed 0
foreach pin $ideal_pins {
    set pin_start [string first "pin(\"$pin\")" $text]
    if {$pin_start < 0} {
        error "$lib_name has no pin $pin"
    }
    set pin_end [group_end $text $pin_start]
    set group [string range $text $pin_start $pin_end]
    while {[regexp -indices {timing_type : (min|max)_clock_tree_path;} $group found]} {
        set start [string last "timing() \{" $group [lindex $found 0]]
        if {$start < 0} {
            error "$lib_name: a clock tree path outside a timing group"
        }
        set line_start [expr {[string last "\n" $group $start] + 1}]
        set group [string replace $group $line_start [expr {[group_end $group $start] + 1}]]
        incr removed
    }
    set text [string replace $text $pin_start $pin_end $group]
}
set out [open $lib_path.tmp w]
puts -nonewline $out $text
close $out
puts "abstract: removed $removed clock tree paths of [join $ideal_pins {, }] from $lib_name"
file rename -force $lib_path.tmp $lib_path
