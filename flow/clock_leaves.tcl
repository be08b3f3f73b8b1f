# CLOCK SINKS ABOVE THE LEAVES
# The tree builder can hang a register on a net one level above the leaves, beside the leaf
# buffers that the net drives. Such a register is clocked a leaf buffer's delay ahead of the
# registers around it, and the partition's skew is measured from it (81.1 ps at SS from one
# register in F4). Each one moves to the net of the nearest leaf buffer on the same net, so that it
# keeps its clock and its gating. The tree's timing repair follows.
proc move_to_leaves {block pattern output max_moves} {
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
            if {[string match $pattern [$inst getName]]} {
                lappend leaf_buffers $inst
            } elseif {[[$inst getMaster] isSequential]} {
                lappend sinks $iterm
            }
        }
        if {![llength $leaf_buffers] || ![llength $sinks]} {
            continue
        }
        foreach iterm $sinks {
            lassign [[$iterm getInst] getLocation] x y
            set ranked [lmap leaf $leaf_buffers {
                lassign [$leaf getLocation] leaf_x leaf_y
                list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $leaf
            }]
            lassign [lindex [lsort -integer -index 0 $ranked] 0] distance nearest
            lappend moves [list $iterm $net [[$nearest findITerm $output] getNet] $nearest $distance]
        }
    }
    if {[llength $moves] > $max_moves} {
        error "[llength $moves] registers above the leaves, more than $max_moves: the tree itself needs a look"
    }

    foreach move $moves {
        lassign $move iterm from to leaf distance
        $iterm disconnect
        $iterm connect $to
        puts [format "leaves: %s/%s moved from %s to %s (leaf buffer %s, %.1f um away)" \
            [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$from getName] [$to getName] [$leaf getName] \
            [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    }
    puts "leaves: [llength $moves] registers moved"
    return [llength $moves]
}
