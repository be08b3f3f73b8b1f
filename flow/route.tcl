source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]
set build $::env(BUILD_DIR)

set ::clock_tree_built 1
set cfg(corners) $route(corners)
load_stage $build/6_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# Overflow from the router's usage table: the last figure on its Total line.
proc routed_overflow {log} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        error "no overflow total in the global router's report"
    }
    return $overflow
}

proc timing_line {stage} {
    global route
    foreach scene $route(corners) {
        set handle [sta::find_scene $scene]
        dict set setup $scene [sta::time_sta_ui [sta::worst_slack_scene $handle max]]
        dict set tns $scene [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $handle max]]
        dict set hold $scene [sta::time_sta_ui [sta::worst_slack_scene $handle min]]
    }
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps at SS; hold %.1f ps at SS, %.1f ps at FF" $stage \
        [dict get $setup SS] [dict get $tns SS] [dict get $hold SS] [dict get $hold FF]]
}

proc area_line {stage} {
    global block dbu route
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
        if {[string match $route(hold_prefix)* [$inst getName]]} {
            set hold_area [expr {$hold_area + $area}]
        }
    }
    puts [format "%s: %d cells, %.1f um2, hold buffers %.1f um2 (%.2f%%), SLVT %.2f%% of cells" $stage \
        $cells $cell_area $hold_area [expr {100 * $hold_area / $cell_area}] [expr {100.0 * $slvt / $cells}]]
}

# GLOBAL ROUTE
utl::redirectStringBegin
set failed [catch {global_route -congestion_report_file $build/grt_congestion.rpt -verbose} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed} {
    error "global route: $message"
}
set overflow [routed_overflow $log]
puts "grt: overflow $overflow"
if {$overflow > 0} {
    error "global route left $overflow overflow, see $build/grt_congestion.rpt"
}
estimate_parasitics -global_routing
timing_line grt

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The incremental route starts ahead of each repair, so that every net the repair changes is
# routed again with the new cells.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file $build/grt_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $route(setup_margin) -verbose
repair_timing -hold -hold_margin $route(hold_margin) -verbose
detailed_placement
utl::redirectStringBegin
global_route -end_incremental -congestion_report_file $build/grt_congestion_timing.rpt -verbose
set log [utl::redirectStringEnd]
puts -nonewline $log
set overflow [routed_overflow $log]
check_placement -verbose
global_connect
check_supply_pins

estimate_parasitics -global_routing
report_design_area
timing_line grt
area_line grt
puts "grt: overflow $overflow after repair"
if {$overflow > 0} {
    error "global route left $overflow overflow after repair, see $build/grt_congestion_timing.rpt"
}
foreach scene $route(corners) {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/grt_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/grt_hold_$scene.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/grt_electrical.rpt
write_stage $build/7_1_grt.odb

# ANTENNAS BEFORE DETAILED ROUTE
set antennas [check_antennas -report_file $build/grt_antennas.rpt]
puts "grt: $antennas antenna violations"
if {$antennas} {
    repair_antennas -iterations $route(antenna_iterations)
    check_placement -verbose
}

# DETAILED ROUTE
detailed_route -output_drc $build/route_drc.rpt -verbose 1
set antennas [check_antennas -report_file $build/route_antennas.rpt]
for {set round 0} {$antennas && $round < $route(antenna_iterations)} {incr round} {
    repair_antennas
    detailed_route -output_drc $build/route_drc.rpt -verbose 1
    set antennas [check_antennas -report_file $build/route_antennas.rpt]
}

set violations 0
if {[file exists $build/route_drc.rpt]} {
    set in [open $build/route_drc.rpt r]
    set violations [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
}
puts "route: $violations router violations, $antennas antenna violations"
report_design_area
area_line route
write_stage $build/7_route.odb

# TIMING ON EXTRACTED PARASITICS
# The database is written first, since extraction drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/7_route.spef
foreach scene $route(corners) {
    read_spef -corner $scene $build/7_route.spef
}
timing_line route
foreach scene $route(corners) {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/route_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack -fields {fanout cap slew} \
        -format full_clock_expanded > $build/route_hold_$scene.rpt
}
