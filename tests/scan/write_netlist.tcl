source flow/common.tcl
source $::env(DESIGN_CONFIG)

read_lef $tech_lef
foreach vt $cfg(vts) {
    read_lef [cell_lef $vt]
}
read_lef $macro_lef
if {[info exists cfg(block_lefs)]} {
    foreach lef $cfg(block_lefs) {
        read_lef $lef
    }
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]

# BAD CASE
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}

# Fill is left out, as in the hand-off netlist.
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $finish(fill_cells) $::env(NETLIST)
puts "netlist: $::env(NETLIST) with [llength [$block getInsts]] instances"
