# PARTITION CONSTRAINTS IN THE FLAT DESIGN
# The partition's SDC is run in an interpreter of its own, where every SDC command only records its
# arguments and every object query returns a token such as {port rx_valid}. For each copy u_portN:
#  - a partition port becomes the pin u_portN/PORT, and a cell or pin takes the copy's path;
#  - a partition clock becomes the top clock that arrives on the pin it was created on (core_clk or
#    port_clkN, scan_clk in shift mode), so a bound between two clocks covers every path between
#    them, as the top's own bounds on the same pairs do;
#  - an exception from or to a port passes through the copy's pin instead;
#  - disabled arcs are set on the copy's cells, and a case value on the pins that the port drives;
#  - input and output delays, drivers and loads model a boundary that the flat netlist replaces;
#  - units, derates and uncertainty must equal the top's, whose global settings cover the copies.
# A command with no rule here stops the session.
namespace eval partition_sdc {
    variable records {}
}

proc partition_sdc::record {command args} {
    variable records
    lappend records [list $command {*}$args]
    return ""
}

proc partition_sdc::read_records {sdc} {
    variable records
    set records {}
    set child [interp create]
    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                     set_propagated_clock set_case_analysis set_disable_timing set_input_delay
                     set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
                     set_clock_groups set_units set_driving_cell set_load set_input_transition
                     set_timing_derate set_max_transition set_max_fanout set_max_capacitance} {
        interp alias $child $command {} partition_sdc::record $command
    }
    $child eval {
        # Queries by name only: an option such as -of_objects has no token.
        proc objects {kind words} {
            if {[llength $words] != 1} {
                error "no rule for get_${kind}s $words"
            }
            return [lmap pattern [lindex $words 0] {list $kind $pattern}]
        }
        proc get_ports {args} { return [objects port $args] }
        proc get_pins {args} { return [objects pin $args] }
        # -quiet changes nothing for a token.
        proc get_cells {args} { return [objects cell [lsearch -all -inline -not -exact $args -quiet]] }
        proc get_nets {args} { return [objects net $args] }
        proc get_clocks {args} { return [objects clock $args] }
        proc get_lib_cells {args} { return [objects lib_cell $args] }
        # The flat netlist holds every partition copy as a hierarchical instance, never as a view,
        # so an SDC that asks whether a partition is a view is told that it is not.
        proc get_property {object property} {
            if {$property eq "is_hierarchical" && [llength $object] == 1
                && [lindex $object 0 0] eq "cell"} {
                return 1
            }
            error "no rule for get_property $object $property"
        }
        proc all_clocks {} { return {{clock *}} }
        proc all_inputs {} { return {{port all_inputs}} }
        proc all_outputs {} { return {{port all_outputs}} }
        proc at_mean_arrival {clock} { return [list -clock [list clock $clock]] }
        proc mean_clock_arrival {args} { return 0.0 }
        namespace eval ::clock_arrival {
            proc measure {clock} { return [list $clock {} {}] }
        }
        # The port-budget procedures measure the live design, so their file is not read here.
        rename source real_source
        proc source {file} {
            if {[file normalize $file] eq "/opt/signoff/sdc.tcl"} {
                return
            }
            uplevel 1 [list real_source $file]
        }
        # A bus subscript such as rx_data[*] is read as text, as the timer's own interpreter does.
        proc unknown {args} {
            if {[llength $args] == 1 && [regexp {^(\d+|\*|\d+:\d+)$} [lindex $args 0]]} {
                return "\[[lindex $args 0]\]"
            }
            error "no rule to carry '[lindex $args 0]' into the partition copies"
        }
    }
    set failed [catch {$child eval [list source $sdc]} message]
    interp delete $child
    if {$failed} {
        error "$sdc: $message"
    }
    return $records
}

# The top clock at a pin, from the arrivals at the pins that a partition port drives inside a copy.
proc partition_sdc::top_clock {copy port} {
    set found {}
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/$port]] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        foreach side {min max} {
            set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
                    dict set found $clock 1
                }
            }
            $paths finish
        }
    }
    if {[dict size $found] != 1} {
        error "$copy/$port carries [dict size $found] clocks ([dict keys $found]), not one"
    }
    return [dict keys $found]
}

# The pins inside the copy that a partition port drives.
proc partition_sdc::port_loads {copy port} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $copy/$port]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        error "$copy/$port drives nothing inside the copy"
    }
    return $loads
}

proc partition_sdc::objects {copy clocks tokens} {
    set found {}
    foreach token $tokens {
        lassign $token kind name
        switch $kind {
            port  { lappend found {*}[get_pins $copy/$name] }
            pin   { lappend found {*}[get_pins $copy/$name] }
            cell  { lappend found {*}[get_cells $copy/$name] }
            clock {
                if {![dict exists $clocks $name]} {
                    error "no top clock for the partition clock $name"
                }
                lappend found {*}[get_clocks [dict get $clocks $name]]
            }
            default { error "no rule to carry a $kind object ($name) into $copy" }
        }
    }
    return $found
}

# One exception: -from and -to on ports become -through on the copy's pins.
proc partition_sdc::exception {copy clocks record} {
    set command [list [lindex $record 0]]
    set words [lrange $record 1 end]
    for {set index 0} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to}} {
            incr index
            set tokens [lindex $words $index]
            set kinds [lsort -unique [lmap token $tokens {lindex $token 0}]]
            if {[llength $kinds] != 1} {
                error "$record mixes [join $kinds { and }] objects"
            }
            if {$kinds eq "port" && $word in {-from -to}} {
                set word -through
            } elseif {$kinds eq "port"} {
                error "$record: no rule for $word on a port"
            }
            lappend command $word [objects $copy $clocks $tokens]
        } else {
            lappend command $word
        }
    }
    return $command
}

# The records of the partition checked against the top's and turned into commands for one copy.
# Phase structure gives the commands that must come before the top's SDC, and phase exceptions
# those that need the top's clocks.
proc partition_sdc::commands {records top_records copy phase} {
    set clocks {}
    foreach record $records {
        if {[lindex $record 0] eq "create_clock" && $phase eq "exceptions"} {
            set name [lindex $record [expr {[lsearch -exact $record -name] + 1}]]
            set source [lindex $record end]
            if {[llength $source] != 1 || [lindex $source 0 0] ne "port"} {
                error "$record: a partition clock must start at one port"
            }
            dict set clocks $name [top_clock $copy [lindex $source 0 1]]
        }
    }
    set commands {}
    foreach record $records {
        set command [lindex $record 0]
        switch $command {
            create_clock {}
            set_units - set_timing_derate - set_clock_uncertainty {
                if {$record ni $top_records} {
                    error "the partition's '$record' is not in the top's constraints"
                }
            }
            set_disable_timing {
                if {$phase eq "structure"} {
                    lappend commands [list set_disable_timing {*}[lrange $record 1 end-1] \
                        [objects $copy $clocks [lindex $record end]]]
                }
            }
            set_case_analysis {
                if {$phase eq "exceptions"} {
                    lassign $record - value tokens
                    foreach token $tokens {
                        lassign $token kind name
                        if {$kind ne "port"} {
                            error "$record: no rule for case analysis on a $kind"
                        }
                        lappend commands [list set_case_analysis $value [port_loads $copy $name]]
                    }
                }
            }
            set_max_delay - set_min_delay - set_false_path - set_multicycle_path {
                if {$phase eq "exceptions"} {
                    lappend commands [exception $copy $clocks $record]
                }
            }
            set_input_delay - set_output_delay - set_driving_cell - set_load - set_input_transition {}
            default {
                error "no rule to carry '$command' into $copy"
            }
        }
    }
    return $commands
}

# A carried command with its objects by name, for the log.
proc partition_sdc::describe {command} {
    set words {}
    foreach word $command {
        if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
            set names {}
            foreach object $word {
                if {[catch {get_full_name $object} name]} {
                    set name [get_name $object]
                }
                lappend names $name
            }
            set word "{[join $names]}"
        }
        lappend words $word
    }
    return [join $words]
}
