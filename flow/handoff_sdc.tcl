source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]

# The constraints of one mode at one corner, as read on the finished layout with its parasitics.
# The constraints resolve figures against the session: the macro's derate follows the corner, the
# port budgets count from the register nearest the mean arrival, and at the top the shift mode's
# scan_clk_port takes the mean arrival at the top's registers as its latency. So the SPEF is read
# before them, and each corner gets a file of its own.
set mode   $::env(SDC_MODE)
set corner $::env(SDC_CORNER)
set sdc    [dict get [list func $cfg(sdc) shift $cfg(sdc_shift)] $mode]
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE)   [dict get {SS slow TT typical FF fast} $corner]

load_libraries [list $corner] $cfg(vts)
read_db $::env(SDC_SOURCE)
source $platform_dir/setRC.tcl
read_spef $::env(SDC_SPEF)

set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

file mkdir [file dirname $::env(SDC_OUT)]
write_sdc $::env(SDC_OUT).tmp
file rename -force $::env(SDC_OUT).tmp $::env(SDC_OUT)
puts "handoff: [file tail $::env(SDC_OUT)] written from $mode constraints at $corner"
