source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]
set build $::env(BUILD_DIR)

# One mode a session, since the SDCs can't be read together: ECO_MODE names the mode, and
# ECO_SOURCE and ECO_TARGET the databases in the build folder.
set mode $::env(ECO_MODE)
set source_odb $build/$::env(ECO_SOURCE)
set target_odb $build/$::env(ECO_TARGET)
set ::clock_tree_built 1
set cfg(corners) $eco(corners)
set cfg(sdc) [dict get [list func $cfg(sdc) shift $cfg(sdc_shift)] $mode]
load_stage $source_odb 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# A routed database is read with the SPEF that was extracted from it after it was written.
# Extracting in this session would drop the router's patches, and detailed route would then find
# broken wires everywhere (checkConnectivity) and crash.
proc read_parasitics {spef} {
    global eco routed cts
    if {$routed} {
        if {![file exists $spef]} {
            error "no $spef for the routed database"
        }
        foreach scene $eco(corners) {
            read_spef -corner $scene $spef
        }
    } else {
        set_wire_rc -clock -layer $cts(wire_layer)
        estimate_parasitics -placement
    }
}

proc timing_line {stage} {
    global eco mode
    foreach scene $eco(corners) {
        set handle [sta::find_scene $scene]
        lappend line [format "%s setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $scene \
            [sta::time_sta_ui [sta::worst_slack_scene $handle max]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]] \
            [sta::time_sta_ui [sta::worst_slack_scene $handle min]] \
            [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle min]]]
    }
    puts "eco: $mode $stage: [join $line {; }]"
}

# A stored route is split wherever a detailed-route worker boundary crossed it. Where the split
# falls on a pin, the wire keeps a truncated end on the pin shape away from its access points. The
# next detailed route takes that end as the net's connection to the pin, and a worker whose box ends
# on the same gcell line finds the pin but none of its access points and stops on DRT-1231. Such
# nets are routed again with the ECO's own nets.
proc nets_with_pin_stubs {block} {
    set found {}
    set decoder [odb::dbWireDecoder]
    set low [odb::new_Point 0 0]
    set high [odb::new_Point 0 0]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL"} {
            continue
        }
        $decoder begin $wire
        set ends {}
        set vias {}
        set layer ""
        set point {}
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                            $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {$op == $odb::dbWireDecoder_POINT} {
                    dict set ends [list $layer {*}$point] 1
                }
            } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
                set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
                set bottom [[$via getBottomLayer] getName]
                set top [[$via getTopLayer] getName]
                dict set vias [list $bottom {*}$point] 1
                dict set vias [list $top {*}$point] 1
                set layer [expr {$layer eq $bottom ? $top : $bottom}]
            }
        }
        set stubs [lmap end [dict keys $ends] {expr {[dict exists $vias $end] ? [continue] : $end}}]
        if {![llength $stubs]} {
            continue
        }
        set shapes {}
        foreach iterm [$net getITerms] {
            set transform [[$iterm getInst] getTransform]
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set shape_layer [$box getTechLayer]
                    if {$shape_layer eq "NULL" || [$shape_layer getType] ne "ROUTING"} {
                        continue
                    }
                    $low setX [$box xMin]
                    $low setY [$box yMin]
                    $high setX [$box xMax]
                    $high setY [$box yMax]
                    $transform apply $low
                    $transform apply $high
                    lappend shapes [list [$shape_layer getName] \
                        [expr {min([$low x], [$high x])}] [expr {min([$low y], [$high y])}] \
                        [expr {max([$low x], [$high x])}] [expr {max([$low y], [$high y])}]]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        foreach stub $stubs {
            lassign $stub layer x y
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1
                if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    dict set found [$net getName] $net
                    break
                }
            }
            if {[dict exists $found [$net getName]]} {
                break
            }
        }
    }
    return $found
}

# CONSTRAINTS
# The SDC is read once the parasitics are in, since the top's shift-mode constraints measure the
# registers' mean arrival, and the parasitics are read again after it so that set_load is taken.
read_parasitics [file rootname $source_odb].spef
read_constraints $cfg(sdc)
set_propagated_clock [all_clocks]

# OpenSTA passes no edge through a clock gate whose SE is held at 1, so in shift mode every
# register behind a gate would go untimed. The hold on the scan enable moves onto the scan flops'
# own SE pins, which leaves the gates' SE free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports $scan(enable)]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $scan(scan_flop)"] \
        -filter "lib_pin_name == SE"]
}
read_parasitics [file rootname $source_odb].spef
timing_line before

# REPAIR
# Shift mode repairs hold alone: its setup has nanoseconds to spare, and setup belongs to the
# functional mode. Only new and resized cells may move, so every other cell is locked around
# legalization.
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The incremental global route takes each routed net's tree from its wires. On a few nets that
# the routing stage's repair changed, that tree reaches only some of the pins, and the resizer
# stops on them (RSZ-0074). Such a net loses its wires, is routed globally on its own, and the
# repair starts again. Buffer removal is left out of the setup repair, since its estimate on such
# a net (78 pins) overflowed the stack.
set incremental 0
proc eco_repair {args} {
    global routed eco incremental
    set block [ord::get_db_block]
    for {set attempt 1} {1} {incr attempt} {
        if {$routed && !$incremental} {
            global_route -start_incremental
            set incremental 1
        }
        utl::redirectStringBegin
        set failed [catch {{*}$args} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {!$failed} {
            return
        }
        if {!$routed || ![regexp {RSZ-0074\][^\n]* net '([^']+)'} $log -> name] || $attempt > $eco(route_attempts)} {
            error $message
        }
        global_route -end_incremental
        set incremental 0
        odb::dbWire_destroy [[$block findNet $name] getWire]
        global_route
        puts "eco: RSZ-0074 on $name, its wires removed and the repair started again"
    }
}

if {$mode eq "func"} {
    if {$eco(slew_margin) ne ""} {
        eco_repair repair_design -slew_margin $eco(slew_margin) -cap_margin $eco(slew_margin)
    }
    eco_repair repair_timing -setup -setup_margin $eco(setup_margin) -skip_buffer_removal -verbose
}
eco_repair repair_timing -hold -hold_margin $eco(hold_margin) -verbose

set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend changed $name
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
check_supply_pins
puts "eco: $mode: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $changed] new or resized"

# ROUTING
# Every net on a new, resized or moved cell loses its wires and is routed again.
if {$routed && [llength $changed]} {
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    set stubbed [nets_with_pin_stubs $block]
    puts "eco: $mode: [dict size $stubbed] nets end on a pin away from its access points"
    set touched [dict merge $touched $stubbed]
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: $mode: [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file [file rootname $target_odb]_congestion.rpt

    # Should DRT-1231 still stop the route, the nets it names lose their wires and the route runs
    # again.
    for {set attempt 1} {1} {incr attempt} {
        utl::redirectStringBegin
        set failed [catch {detailed_route -output_drc [file rootname $target_odb]_drc.rpt -verbose 1} message]
        set log [utl::redirectStringEnd]
        puts -nonewline $log
        if {!$failed} {
            break
        }
        set pins [lmap {match pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log] {set pin}]
        if {![llength $pins] || $attempt >= $eco(route_attempts)} {
            error "detailed route: $message"
        }
        foreach pin [lsort -unique $pins] {
            set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts "eco: $mode: DRT-1231 on [llength [lsort -unique $pins]] pins, their nets routed again"
    }
    set antennas [check_antennas -report_file [file rootname $target_odb]_antennas.rpt]
    set in [open [file rootname $target_odb]_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    puts "eco: $mode: $violations router violations, $antennas antenna violations"
} elseif {$routed} {
    global_route -end_incremental
}
write_stage $target_odb

# TIMING AFTER THE ECO
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [file rootname $target_odb].spef
    foreach scene $eco(corners) {
        read_spef -corner $scene [file rootname $target_odb].spef
    }
} else {
    estimate_parasitics -placement
}
timing_line after
foreach scene $eco(corners) {
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -format end \
        > [file rootname $target_odb]_hold_$scene.rpt
}
