# DATABASE
read_db $::env(OUTLINE_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width  [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# EDGES
# A pin belongs to the edge its shape touches. Pins along the north and south edges are listed
# from west to east, those along the east and west edges from south to north.
set signal_pins {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
            set y_center [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box yMax] >= [$die yMax]} {
                set edge north
                set along $x_center
            } elseif {[$box yMin] <= [$die yMin]} {
                set edge south
                set along $x_center
            } elseif {[$box xMax] >= [$die xMax]} {
                set edge east
                set along $y_center
            } elseif {[$box xMin] <= [$die xMin]} {
                set edge west
                set along $y_center
            } else {
                set edge inside
                set along $x_center
            }
            set entry [list $edge $along $name $layer [$box getDX] [$box getDY] [$bterm getIoType] $y_center]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $entry
            } else {
                lappend signal_pins $entry
            }
        }
    }
}

set out [open $::env(OUTLINE_REPORT) w]
puts $out "design [$block getName]"
puts $out "die $width x $height um ([format %.1f [expr {$width * $height}]] um2)"
puts $out "signal pins [llength $signal_pins], supply pin shapes [llength $supply_pins]"

# RUNS OF ONE BUS
# Consecutive pins of one bus on one edge and layer make a run, listed with its first and last bit.
foreach edge {north south east west inside} {
    set pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $signal_pins $edge]]
    if {![llength $pins]} {
        continue
    }
    puts $out ""
    puts $out "edge $edge: [llength $pins] pins"
    set runs {}
    foreach pin $pins {
        lassign $pin edge along name layer dx dy direction
        if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            set bus $name
            set bit ""
        }
        set last [lindex $runs end]
        if {[llength $runs] && [lindex $last 0] eq $bus && [lindex $last 1] eq $layer && $bit ne ""} {
            lset runs end 3 $bit
            lset runs end 5 $along
            lset runs end 6 [expr {[lindex $last 6] + 1}]
        } else {
            lappend runs [list $bus $layer $bit $bit $along $along 1 $direction [um $dx] [um $dy]]
        }
    }
    foreach run $runs {
        lassign $run bus layer first last start end count direction dx dy
        set bits [expr {$first eq "" ? "" : "\[$first:$last\]"}]
        set pitch [expr {$count > 1 ? [um [expr {($end - $start) / double($count - 1)}]] : "-"}]
        puts $out [format "  %-22s %-6s %-4s %4d pins  %9s to %9s um  pitch %6s  shape %s x %s" \
            $bus$bits [string tolower $direction] $layer $count [um $start] [um $end] $pitch $dx $dy]
    }
}

# SUPPLY PINS
puts $out ""
puts $out "supply pins"
set groups {}
foreach pin $supply_pins {
    lassign $pin edge along name layer dx dy
    dict lappend groups "$name $layer $edge [um $dx] x [um $dy]" [expr {$dx > $dy ? [lindex $pin 7] : $along}]
}
dict for {key positions} $groups {
    set positions [lsort -integer $positions]
    set count [llength $positions]
    set pitch [expr {$count > 1 ? [um [expr {([lindex $positions end] - [lindex $positions 0]) / double($count - 1)}]] : "-"}]
    puts $out "  $key um: $count shapes, centres [um [lindex $positions 0]] to [um [lindex $positions end]] um, pitch $pitch"
}

# OBSTRUCTIONS
# Routing obstructions that cross the whole die are tracks kept free, listed by their period.
puts $out ""
puts $out "routing obstructions"
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
        continue
    }
    if {[$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        dict lappend blocked "[$layer getName] full height [um [$box getDX]] wide" [expr {([$box xMin] + [$box xMax]) / 2}]
    } elseif {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
        dict lappend blocked "[$layer getName] full width [um [$box getDY]] wide" [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
        dict lappend blocked "[$layer getName] local" 0
    }
}
dict for {key positions} $blocked {
    set positions [lsort -integer $positions]
    set count [llength $positions]
    set period [expr {$count > 1 ? [um [expr {([lindex $positions end] - [lindex $positions 0]) / double($count - 1)}]] : "-"}]
    puts $out "  $key: $count, first at [um [lindex $positions 0]] um, period $period um"
}
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        continue
    }
    set tracks [$grid getGridX]
    if {[llength $tracks] > 1 && [llength [dict filter $blocked key "[$layer getName] *"]]} {
        puts $out "  [$layer getName] tracks: [llength $tracks], first at [um [lindex $tracks 0]] um, pitch [um [expr {[lindex $tracks 1] - [lindex $tracks 0]}]] um"
    }
}

# SUPPLY STRAPS
# Stripes of each net and layer, by width, with the pitch of their centre lines.
puts $out ""
puts $out "supply straps"
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {[$box getDX] > [$box getDY]} {
                dict lappend straps "[$net getName] $layer horizontal [um [$box getDY]] wide" \
                    [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                dict lappend straps "[$net getName] $layer vertical [um [$box getDX]] wide" \
                    [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
foreach key [lsort [dict keys $straps]] {
    set positions [lsort -unique -integer [dict get $straps $key]]
    set count [llength $positions]
    set steps {}
    for {set index 1} {$index < $count} {incr index} {
        dict incr steps [um [expr {[lindex $positions $index] - [lindex $positions [expr {$index - 1}]]}]]
    }
    set common [lindex [lsort -integer -decreasing -stride 2 -index 1 $steps] 0]
    puts $out "  $key: $count, first at [um [lindex $positions 0]] um, last at [um [lindex $positions end]] um, most common step $common um"
}
close $out
puts "outline: [llength $signal_pins] signal pins of [$block getName] in $::env(OUTLINE_REPORT)"
