source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/murcia_lbs.cfg.tcl"}]
set build $::env(BUILD_DIR)

# PORT INPUTS WITHIN THE PARTITION'S BUDGET
# The partition closes its port paths as if each MAC input reached its pin 40 ps after the top's
# port (the top's port buffer and wire; see the partition's constraints), and the partition's timing
# view does not hold the top to that: through the view, the top read +62 ps at u_port1/tx_ready with
# 88 ps between the port and the pin. The shift-mode hold repair had put two hold buffers there,
# and flat timing of TF5 read -27.65 ps at SS on the partition's tx_ready to tx_data_q paths. Each
# hold buffer on the way from a MAC input port to a partition pin whose top side exceeds the budget
# at SS is taken out here, and the nets are routed again. Shift-mode hold at those inputs is then
# judged by sign-off and flat timing as it stands.
set source_odb $build/$budget(source)
set target_odb $build/$budget(target)
set ::clock_tree_built 1
set cfg(corners) {SS}
set ::env(SIGNOFF_CORNER) SS
load_stage $source_odb 0
read_spef -corner SS [file rootname $source_odb].spef
read_constraints $cfg(sdc)
set_propagated_clock [all_clocks]
read_spef -corner SS [file rootname $source_odb].spef
set block [ord::get_db_block]

# The arrival of the latest edge at a pin, in the SDC's unit (ps).
proc late_arrival {pin} {
    set worst -1e30
    foreach edge {rise fall} {
        set value [get_property $pin arrival_max_$edge]
        if {$value ne "" && $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# From a port, the chain of single-load buffers to the partition pin that it reaches.
proc buffer_chain {port} {
    set chain {}
    set net [get_nets [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getName]]
    while {1} {
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1} {
            return [list $chain ""]
        }
        set load [lindex $loads 0]
        set inst [$load instance]
        set ref [get_property $inst ref_name]
        if {$ref eq "lbs_port"} {
            return [list $chain $load]
        }
        if {![string match BUF* $ref]} {
            return [list $chain ""]
        }
        lappend chain $inst
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
    }
}

set removed {}
foreach port [get_ports $budget(ports)] {
    lassign [buffer_chain $port] chain pin
    if {$pin eq ""} {
        puts "budget: [get_full_name $port] reaches no partition pin through single-load buffers, left as it is"
        continue
    }
    # Counted from the port's first load, whose arrival is the port's plus the port's own wire.
    set first [expr {[llength $chain] ? [get_pins [get_full_name [lindex $chain 0]]/A] : $pin}]
    set delay [expr {[late_arrival $pin] - [late_arrival $first]}]
    if {$delay <= $budget(limit_ps)} {
        continue
    }
    set holds [lmap inst $chain {expr {[string match $budget(hold_pattern) [get_full_name $inst]] ? $inst : [continue]}}]
    puts [format "budget: %s to %s: %.1f ps at SS over %.0f ps, hold buffers %s" [get_full_name $port] \
        [get_full_name $pin] $delay $budget(limit_ps) [lmap inst $holds {get_full_name $inst}]]
    lappend removed {*}[lmap inst $holds {get_full_name $inst}]
}
if {[info exists ::env(BUDGET_DRY)]} {
    exit
}
if {[llength $removed] > $budget(max_removed)} {
    error "[llength $removed] hold buffers over budget(max_removed) = $budget(max_removed)"
}

if {[llength $removed]} {
    global_route -start_incremental
    set touched {}
    foreach name $removed {
        set inst [$block findInst $name]
        set in_net [[$inst findITerm A] getNet]
        set out_net [[$inst findITerm Y] getNet]
        foreach iterm [$out_net getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $in_net
            }
        }
        if {[llength [$out_net getBTerms]]} {
            error "$name drives a port"
        }
        dict set touched [$in_net getName] $in_net
        odb::dbInst_destroy $inst
        if {[$out_net getWire] ne "NULL"} {
            odb::dbWire_destroy [$out_net getWire]
        }
        odb::dbNet_destroy $out_net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "budget: [llength $removed] hold buffers removed, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file [file rootname $target_odb]_congestion.rpt
    detailed_route -output_drc [file rootname $target_odb]_drc.rpt -verbose 1
    set antennas [check_antennas -report_file [file rootname $target_odb]_antennas.rpt]
    set in [open [file rootname $target_odb]_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
    puts "budget: $violations router violations, $antennas antenna violations"
    write_stage $target_odb
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef [file rootname $target_odb].spef
} else {
    puts "budget: every port input within its budget"
    write_stage $target_odb
    file copy -force [file rootname $source_odb].spef [file rootname $target_odb].spef
}
