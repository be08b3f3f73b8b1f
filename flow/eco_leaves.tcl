source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]
set build $::env(BUILD_DIR)

# CLOCK SINKS ABOVE THE LEAVES
# The tree builder can hang a register on a net one level above the leaves, beside the leaf
# buffers that the net drives. Such a register is clocked a leaf buffer's delay ahead of the
# registers around it, and the partition's skew is measured from it. Each one moves to the net of
# the nearest leaf buffer on the same net, so that it keeps its clock and its gating, and both nets
# are routed again. The timing that follows is repaired by the next ECO rounds.
set source_odb $build/$leaves(source)
set target_odb $build/$leaves(target)
set ::clock_tree_built 1
load_stage $source_odb 0
set block [ord::get_db_block]

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set moves {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set leaf_buffers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match $leaves(leaf_pattern) [$inst getName]]} {
            lappend leaf_buffers $inst
        } elseif {[[$inst getMaster] isSequential]} {
            lappend sinks $iterm
        }
    }
    if {![llength $leaf_buffers] || ![llength $sinks]} {
        continue
    }
    foreach iterm $sinks {
        set inst [$iterm getInst]
        set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaf_buffers {list [distance $inst $leaf] $leaf}]] 0 1]
        set leaf_net [[$nearest findITerm $leaves(leaf_output)] getNet]
        lappend moves [list $iterm $net $leaf_net $nearest]
    }
}
if {![llength $moves]} {
    puts "leaves: no register above the leaves"
    write_stage $target_odb
    file copy -force [file rootname $source_odb].spef [file rootname $target_odb].spef
    exit
}
if {[llength $moves] > $leaves(max_moves)} {
    error "[llength $moves] registers above the leaves, more than leaves(max_moves) = $leaves(max_moves): the tree itself needs a look"
}

global_route -start_incremental
set touched {}
foreach move $moves {
    lassign $move iterm from to leaf
    $iterm disconnect
    $iterm connect $to
    dict set touched [$from getName] $from
    dict set touched [$to getName] $to
    puts [format "leaves: %s/%s moved from %s to %s (leaf buffer %s, %.1f um away)" \
        [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from getName] [$to getName] [$leaf getName] \
        [expr {double([distance [$iterm getInst] $leaf]) / [$block getDbUnitsPerMicron]}]]
}
puts "leaves: [llength $moves] registers moved, [dict size $touched] nets routed again"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file [file rootname $target_odb]_congestion.rpt
detailed_route -output_drc [file rootname $target_odb]_drc.rpt -verbose 1
set antennas [check_antennas -report_file [file rootname $target_odb]_antennas.rpt]
set in [open [file rootname $target_odb]_drc.rpt r]
set violations [regexp -all -line {^\s*violation type:} [read $in]]
close $in
puts "leaves: $violations router violations, $antennas antenna violations"
write_stage $target_odb

# The next ECO round reads the routed database with the SPEF extracted from it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $target_odb].spef
