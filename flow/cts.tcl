source flow/common.tcl
source flow/lbs_port.cfg.tcl
source flow/clock_taps.tcl
source flow/clock_leaves.tcl
set build $::env(BUILD_DIR)

set cfg(corners) $cts(corners)
load_stage $build/5_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $cts(wire_layer)

# MACRO CLOCK PINS
# The tree builder would give the macros a tree of their own and clock them well ahead of the
# registers. Their clock pins are taken off the net here and hung on the register tree below.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin $cts(macro_clock_pins) {
        set name [$inst getName]/$pin
        if {[get_full_name [get_nets -of_objects [get_pins $name]]] ne $cts(macro_clock)} {
            error "$name is not on $cts(macro_clock)"
        }
        disconnect_pin $cts(macro_clock) [get_pins $name]
        dict lappend macro_pins [$inst getName] $name
    }
}

# PORT CLOCK MUX
# The tree builder skips a clock port with a single load and then can't balance the gated branches
# behind the test-mode mux (CTS-0179 on every port_clk sink). The mux is taken out while the tree
# is built, so that the tree hangs from the port, and put back at the root afterwards.
set mux $cts(port_mux)
set port_net [get_full_name [get_nets -of_objects [get_pins $mux/$cts(port_mux_func)]]]
set port_tree_net [get_full_name [get_nets -of_objects [get_pins $mux/$cts(port_mux_out)]]]
disconnect_pin $port_net [get_pins $mux/$cts(port_mux_func)]
disconnect_pin $port_tree_net [get_pins $mux/$cts(port_mux_out)]
move_loads $port_tree_net $port_net

# TREE
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
    -repair_clock_nets

move_loads $port_net $port_tree_net
connect_pin $port_net [get_pins $mux/$cts(port_mux_func)]
connect_pin $port_tree_net [get_pins $mux/$cts(port_mux_out)]

# The mux goes to the middle of the root buffers that it now drives.
set xs {}
set ys {}
foreach iterm [[$block findNet $port_tree_net] getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
}
set mux_inst [$block findInst $mux]
$mux_inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
$mux_inst setPlacementStatus PLACED

# The taps are chosen on legal places, since legalization moves tree buffers by up to 20 um.
detailed_placement
move_to_leaves $block $leaves(leaf_pattern) $leaves(leaf_output) $leaves(max_moves)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TAPS ON THE REGISTER TREE
set core_root [[$block findBTerm $cts(macro_clock)] getNet]
set register_mean [mean_clock_arrival $cts(macro_clock) $cts(tap_corner)]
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
    set tap [hang $buffer/A [lindex $pins 0] [expr {$register_mean - $cts(macro_lead)}] $cts(tap_reach) $core_root]
    puts [format "cts: %s clocked from %s, %.1f ps at %s against the registers' %.1f ps" $macro $tap \
        [clock_arrival [get_pins [lindex $pins 0]] $cts(tap_corner)] $cts(tap_corner) $register_mean]
    incr index
}

# In shift mode the port tree hangs from the mux's test input, so that input is tapped where the
# port tree's registers then meet the core registers' mean. The port tree is the longer one, so the
# root net is allowed to run across the die to reach it.
set port_mean [mean_clock_arrival port_clk $cts(tap_corner)]
set port_root [clock_arrival [get_pins $mux/$cts(port_mux_func)] $cts(tap_corner)]
set target [expr {$register_mean - $port_mean + $port_root}]
set tap [hang $mux/$cts(port_mux_test) $mux/$cts(port_mux_test) $target inf $core_root]
puts [format "cts: %s/%s clocked from %s, %.1f ps at %s (target %.1f ps)" $mux $cts(port_mux_test) $tap \
    [clock_arrival [get_pins $mux/$cts(port_mux_test)] $cts(tap_corner)] $cts(tap_corner) $target]

# LEGALIZATION
detailed_placement
check_placement -verbose

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the registers' mean arrival, so the SDC is read again.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints $cfg(sdc)
estimate_parasitics -placement

# TIMING REPAIR
# Setup is repaired at every corner loaded (SS binds), hold at SS and FF together.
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

set cell_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    if {[string match $cts(hold_prefix)* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
foreach scene $cts(corners) {
    set handle [sta::find_scene $scene]
    dict set setup $scene [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
    dict set tns $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]
    dict set hold $scene [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
}
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps at SS; hold %.1f ps at SS, %.1f ps at FF" \
    [dict get $setup SS] [dict get $tns SS] [dict get $hold SS] [dict get $hold FF]]
puts [format "cts: %d cells, %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %.2f%% of cells" \
    $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]

# Latency is the middle of the early and late arrival; skew is the spread over the registers.
set clock_log [open $build/cts_clock.rpt w]
foreach clock {core_clk port_clk} {
    foreach scene $cts(corners) {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
                lappend times [clock_arrival $pin $scene]
            }
        }
        set times [lsort -real $times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "cts: %s at %s: %d registers, latency %.1f to %.1f ps (mean %.1f), skew %.1f ps" \
            $clock $scene [llength $times] [lindex $times 0] [lindex $times end] $mean \
            [expr {[lindex $times end] - [lindex $times 0]}]]
        if {$clock eq $cts(macro_clock)} {
            set leads {}
            dict for {macro pins} $macro_pins {
                foreach pin $pins {
                    set arrival [clock_arrival [get_pins $pin] $scene]
                    lappend leads [expr {$mean - $arrival}]
                    puts $clock_log [format "%s %s %.1f ps (registers %.1f)" $scene $pin $arrival $mean]
                }
            }
            puts [format "cts: macro clock pins at %s lead the registers' mean by %.1f to %.1f ps" $scene \
                [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
        }
    }
}

# Clock-pin slew at TT, registers and macros.
set worst_slew 0.0
set scene [list [sta::find_scene $cts(slew_corner)]]
foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
        set slew [[lindex [$pin vertices] 0] slew_scenes_string $edge $scene max 0 2]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [get_full_name $pin]
        }
    }
}
puts [format "cts: worst clock-pin slew %.1f ps at %s (%s)" $worst_slew $cts(slew_corner) $worst_pin]
close $clock_log

write_stage $build/6_1_cts.odb
