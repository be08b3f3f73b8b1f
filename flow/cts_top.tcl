source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/murcia_lbs.cfg.tcl"}]
source flow/clock_taps.tcl
set build $::env(BUILD_DIR)

set cfg(corners) $cts(corners)
load_stage $build/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $cts(wire_layer)

# TEST-MODE SELECT AND LONG WIRES
# test_mode selects the root mux and every partition's port-clock mux. The placement stage's port
# buffering and electrical repair skip it, since case analysis holds it at 0, so its net is
# repaired here with the hold lifted, before the tree is built around the root mux. The same repair
# puts repeaters on the long wires from the partitions' pins to the south edge (scan_out at 164 ps
# behind one buffer), which repair_timing leaves alone.
set select [get_ports $cts(test_mode)]
unset_case_analysis $select
estimate_parasitics -placement
repair_design -max_wire_length $cts(max_wire_length)
set_case_analysis 0 $select
detailed_placement

# PARTITION LATENCY
# Mean core_clk arrival at the partition's registers from its own core_clk pin, by corner, as the
# partition's timing views give it (written beside them by flow/abstract.tcl).
set in [open $cts(block_clock_report) r]
set block_latency {}
foreach line [split [read $in] \n] {
    if {[regexp {^core_clk (\S+) registers .* mean (\S+)$} $line -> scene mean]} {
        dict set block_latency $scene $mean
    }
}
close $in
foreach scene $cts(corners) {
    if {![dict exists $block_latency $scene]} {
        error "$cts(block_clock_report) gives no core_clk latency at $scene"
    }
}

# MACRO AND PARTITION CLOCK PINS
# Both are taken off the net, so that the tree is built for the top's own registers alone, and
# hung on the tree below: the macros a little ahead of the registers, the partitions early by
# their own insertion delay.
set macro_pins {}
set block_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    if {[$master getName] eq $cts(partition)} {
        set pins $cts(block_clock_pins)
    } else {
        set pins $cts(macro_clock_pins)
    }
    foreach pin $pins {
        set name [$inst getName]/$pin
        if {[get_full_name [get_nets -of_objects [get_pins $name]]] ne $cts(tree_net)} {
            error "$name is not on $cts(tree_net)"
        }
        disconnect_pin $cts(tree_net) [get_pins $name]
        if {[$master getName] eq $cts(partition)} {
            dict lappend block_pins [$inst getName] $name
        } else {
            dict lappend macro_pins [$inst getName] $name
        }
    }
}

# ROOT MUX
# As in the partition, the tree builder would skip a clock port with a single load (the root mux),
# so the mux is taken out while the tree is built and put back at its root afterwards.
set mux $cts(root_mux)
set port_net [get_full_name [get_nets -of_objects [get_pins $mux/$cts(root_mux_func)]]]
disconnect_pin $port_net [get_pins $mux/$cts(root_mux_func)]
disconnect_pin $cts(tree_net) [get_pins $mux/$cts(root_mux_out)]
move_loads $cts(tree_net) $port_net

# TREE
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
    -repair_clock_nets

move_loads $port_net $cts(tree_net)
connect_pin $port_net [get_pins $mux/$cts(root_mux_func)]
connect_pin $cts(tree_net) [get_pins $mux/$cts(root_mux_out)]

# The mux stands at the core_clk pin, so that the register tree and the partitions' trunk part
# there, one driver each.
set port_box [[lindex [[$block findBTerm $port_net] getBPins] 0] getBBox]
set core [$block getCoreArea]
set mux_inst [$block findInst $mux]
$mux_inst setLocation [$port_box xCenter] [$core yMin]
$mux_inst setPlacementStatus PLACED

# The mux is a small cell, so a root buffer beside it drives both the register tree and the trunk.
set root_driver [odb::dbInst_create $block [[ord::get_db] findMaster $cts(root_driver)] clkbuf_root]
set tree_root [odb::dbNet_create $block clknet_root]
$tree_root setSigType CLOCK
foreach iterm [[$block findNet $cts(tree_net)] getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $tree_root
    }
}
[$root_driver findITerm A] connect [$block findNet $cts(tree_net)]
[$root_driver findITerm Y] connect $tree_root
$root_driver setLocation {*}[$mux_inst getLocation]
$root_driver setPlacementStatus PLACED

detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Mean arrival over the top's own registers, macros and partitions left out.
proc register_mean {scene} {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend times [clock_arrival $pin $scene]
        }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# PARTITION TRUNK
# The partitions are reached from the root by an H-tree of buffers about trunk_spacing apart: a
# stem up into the strip, a bar to the middle of each pair of partitions, and a branch to each
# clock pin, so that every partition pin sees the same wire and the same number of stages. The
# trunk is of SLVT buffers, since its delay comes on top of the partitions' own insertion delay.
proc repeater_line {net from to prefix} {
    global block cts dbu
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $cts(trunk_spacing))))}]
    for {set stage 1} {$stage <= $count} {incr stage} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts(trunk_buffer)] ${prefix}_$stage]
        [$inst findITerm A] connect $net
        set net [odb::dbNet_create $block clknet_[string range ${prefix} 7 end]_$stage]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        set fraction [expr {double($stage) / $count}]
        $inst setLocation [expr {round($from_x + $fraction * ($to_x - $from_x))}] \
            [expr {round($from_y + $fraction * ($to_y - $from_y))}]
        $inst setPlacementStatus PLACED
    }
    return $net
}

set pin_places {}
dict for {partition pins} $block_pins {
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
    dict set pin_places $partition [list $x [expr {round($y - $cts(block_buffer_offset) * $dbu)}]]
}
set partitions [lsort -command {apply {{a b} {
    expr {[lindex [dict get $::pin_places $a] 0] - [lindex [dict get $::pin_places $b] 0]}
}}} [dict keys $pin_places]]
if {[llength $partitions] != 4} {
    error "the trunk is built for four partitions, not [llength $partitions]"
}
set branch_y [expr {[lindex [dict get $pin_places [lindex $partitions 0]] 1] - round($cts(trunk_branch_drop) * $dbu)}]
set xs [lmap partition $partitions {lindex [dict get $pin_places $partition] 0}]
set middle_x [expr {round([tcl::mathop::+ {*}$xs] / 4.0)}]
set root_place [$mux_inst getLocation]
set stem [repeater_line $tree_root $root_place [list $middle_x $branch_y] clkbuf_block_stem]
foreach pair {0 1} {
    set left [lindex $partitions [expr {2 * $pair}]]
    set right [lindex $partitions [expr {2 * $pair + 1}]]
    set bar_x [expr {round(([lindex [dict get $pin_places $left] 0] + [lindex [dict get $pin_places $right] 0]) / 2.0)}]
    set bar [repeater_line $stem [list $middle_x $branch_y] [list $bar_x $branch_y] clkbuf_block_bar$pair]
    foreach partition [list $left $right] {
        set branch [repeater_line $bar [list $bar_x $branch_y] [dict get $pin_places $partition] clkbuf_block_$partition]
        foreach pin [dict get $block_pins $partition] {
            [sta::sta_to_db_pin [get_pins $pin]] connect $branch
        }
    }
}
set trunk_first clkbuf_block_stem_1
detailed_placement
estimate_parasitics -placement

# The partitions are balanced against the top's registers at balance_corner. The SLVT trunk slows
# less than the RVT register trees from FF to SS, so a tree balanced at FF drifts apart at SS, and
# one balanced at TT splits the drift between the two.
set balance $cts(balance_corner)
set register_mean [register_mean $balance]
set latency [dict get $block_latency $balance]
set earliest 0.0
dict for {partition pins} $block_pins {
    set earliest [expr {max($earliest, [clock_arrival [get_pins [lindex $pins 0]] $balance])}]
}
set needed [expr {$earliest + $latency - $register_mean}]
puts [format "cts: registers %.1f ps, partition pins at least %.1f ps and their registers %.1f ps later at %s" \
    $register_mean $earliest $latency $balance]

# DELAY AHEAD OF THE REGISTER TREE
# The partitions' registers sit behind their own tree, so the top's registers are moved later by a
# chain of buffers at the root of their tree until they meet the latest partition. The partitions
# are then clocked from the chain. Buffers of the tree's own kind keep the ratio between corners
# close to that of the partition's tree.
set register_root $tree_root
set stages 0
while {$needed > $cts(chain_tolerance)} {
    set buffer clkbuf_chain_$stages
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts(chain_buffer)] $buffer]
    set net [odb::dbNet_create $block clknet_chain_$stages]
    $net setSigType CLOCK
    foreach iterm [$register_root getITerms] {
        set load [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && ![string match clkbuf_block_* $load]} {
            $iterm disconnect
            $iterm connect $net
        }
    }
    [$inst findITerm A] connect $register_root
    [$inst findITerm Y] connect $net
    $inst setLocation [lindex [$mux_inst getLocation] 0] [lindex [$mux_inst getLocation] 1]
    $inst setPlacementStatus PLACED
    detailed_placement
    estimate_parasitics -placement
    set register_root $net
    incr stages
    set needed [expr {$earliest + $latency - [register_mean $balance]}]
    if {$stages > $cts(max_chain)} {
        error "the register tree needs more than $cts(max_chain) delay stages"
    }
}
set register_mean [register_mean $balance]
puts [format "cts: %d delay stages, registers now at %.1f ps at %s" $stages $register_mean $balance]

# TAPS FOR THE TRUNK AND MACROS
# The trunk's first buffer moves down the chain until the partitions meet the registers' mean.
set target [expr {$register_mean - $latency}]
set first_pin [lindex [dict get $block_pins [lindex $partitions 0]] 0]
# hang picks its tap at cts(tap_corner), which stays at FF for the macros.
set cts(tap_corner) $balance
set tap [hang $trunk_first/A $first_pin $target $cts(tap_reach) $tree_root]
set cts(tap_corner) $cts(macro_corner)
dict for {partition pins} $block_pins {
    set pin [lindex $pins 0]
    puts [format "cts: %s clocked from %s, %.1f ps at %s (target %.1f ps)" $partition $tap \
        [clock_arrival [get_pins $pin] $balance] $balance $target]
}

# The macros lead the registers' mean at their own corner.
set macro_mean [register_mean $cts(macro_corner)]
set index 0
dict for {macro pins} $macro_pins {
    set buffer clkbuf_macro_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cts(macro_buffer)] $buffer]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    foreach pin $pins {
        [sta::sta_to_db_pin [get_pins $pin]] connect $net
    }
    [$inst findITerm Y] connect $net
    lassign [[sta::sta_to_db_pin [get_pins [lindex $pins 0]]] getAvgXY] found x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set tap [hang $buffer/A [lindex $pins 0] [expr {$macro_mean - $cts(macro_lead)}] $cts(tap_reach) $tree_root \
        $cts(tap_tolerance)]
    puts [format "cts: %s clocked from %s, %.1f ps at %s against the registers' %.1f ps" $macro $tap \
        [clock_arrival [get_pins [lindex $pins 0]] $cts(tap_corner)] $cts(tap_corner) $macro_mean]
    incr index
}

# LEGALIZATION
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $cfg(sdc)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing -setup -setup_margin $cts(setup_margin) -verbose
repair_timing -hold -hold_margin $cts(hold_margin) -verbose
detailed_placement
check_placement -verbose
global_connect
check_supply_pins

# REPORTS
estimate_parasitics -placement
report_design_area
foreach scene $cts(corners) {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/cts_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/cts_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/cts_electrical.rpt

foreach scene $cts(corners) {
    set handle [sta::find_scene $scene]
    dict set setup $scene [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
    dict set tns $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]
    dict set hold $scene [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
}
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS; hold %.1f ps at SS, %.1f ps at FF" \
    [dict get $setup SS] [dict get $tns SS] [dict get $hold SS] [dict get $hold FF]]

# The partitions' registers are reported as their clock pin's arrival plus their own latency.
set clock_log [open $build/cts_clock.rpt w]
foreach scene $cts(corners) {
    set times {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            lappend times [clock_arrival $pin $scene]
        }
    }
    set times [lsort -real $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "cts: core_clk at %s: %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
        $scene [llength $times] [lindex $times 0] [lindex $times end] $mean [expr {[lindex $times end] - [lindex $times 0]}]]
    dict for {partition pins} $block_pins {
        set arrival [clock_arrival [get_pins [lindex $pins 0]] $scene]
        set inside [expr {$arrival + [dict get $block_latency $scene]}]
        puts $clock_log [format "%s %s pin %.1f ps, registers %.1f ps (top registers %.1f)" $scene $partition \
            $arrival $inside $mean]
        puts [format "cts: %s registers at %s: %.1f ps, %.1f ps from the top's mean" $partition $scene $inside \
            [expr {$inside - $mean}]]
    }
    dict for {macro pins} $macro_pins {
        foreach pin $pins {
            puts $clock_log [format "%s %s %.1f ps (registers %.1f)" $scene $pin [clock_arrival [get_pins $pin] $scene] $mean]
        }
    }
}
close $clock_log

write_stage $build/6_1_cts.odb
