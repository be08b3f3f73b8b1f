source flow/common.tcl
set level  $::env(CHECK_LEVEL)
set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
source flow/$level.cfg.tcl
source checks/sessions/measure.tcl
set prefix  $level/$mode/$corner
set reports $::env(CHECK_REPORTS)
file mkdir $reports

# DESIGN
# The constraints take the corner's role from SIGNOFF_CORNER, so a role left in the environment
# by a sign-off run must not override it.
unset -nocomplain ::env(SIGNOFF_ROLE)
set ::env(SIGNOFF_CORNER) $corner
load_libraries [list $corner] $cfg(vts)
read_db $::env(CHECK_ODB)
read_spef -corner $corner $::env(CHECK_SPEF)

# CONSTRAINTS
# The SDC measures clock arrivals for its port budgets, so it is read after the parasitics. Its
# set_load is timed wrongly until the SPEF is read again, so the SPEF is read a second time.
set ::clock_tree_built 1
read_constraints constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
    free_clock_gates
}
read_spef -corner $corner $::env(CHECK_SPEF)
annotation_figures $prefix

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

# HOLD
set scene [sta::find_scene $corner]
set worst [sta::worst_slack_scene $scene min]
if {$worst > 1e20} {
    puts "figure $prefix/hold_wns_ps none"
} else {
    puts [format "figure %s/hold_wns_ps %.2f" $prefix [sta::time_sta_ui $worst]]
    puts [format "figure %s/hold_tns_ps %.2f" $prefix [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    set ends [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1]
    puts "figure $prefix/hold_worst_pin [get_full_name [[lindex $ends 0] pin]]"
}
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $reports/${mode}_${corner}_hold_ends.rpt
report_checks -path_delay min -group_path_count 3 -sort_by_slack -fields {slew cap} -format full_clock_expanded \
    > $reports/${mode}_${corner}_hold_paths.rpt

# CLOCK TREE
# Functional mode only, where core_clk is a clock of its own.
if {$mode eq "func"} {
    set blocks {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend blocks [$master getName]
            }
        }
    }
    set latencies [register_latencies core_clk $blocks]
    clock_figures $prefix/core_clk $latencies $reports/${mode}_${corner}_core_clk.rpt
}

puts "figure $prefix/complete 1"
