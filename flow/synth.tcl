yosys -import

source flow/common.tcl
source [expr {[info exists ::env(DESIGN_CONFIG)] ? $::env(DESIGN_CONFIG) : "flow/lbs_port.cfg.tcl"}]

set out_dir    $::env(BUILD_DIR)
set cell_libs  [cell_libs $synth(corner) $synth(vt)]
set libs       [concat $cell_libs [list $macro_lib] [expr {[info exists synth(blackbox_libs)] ? $synth(blackbox_libs) : {}}]]

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth(dont_use) {
    lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib $libs {
    read_liberty -lib -overwrite $lib
}

source flow/rtl_files.tcl
set rtl_files [rtl_files $::env(RTL_DIR) $design [expr {[info exists synth(blackboxes)] ? $synth(blackboxes) : {}}]]
foreach file $rtl_files {
    read_verilog -sv -defer $file
}
hierarchy -check -top $design

# GENERIC SYNTHESIS
# Assertions go before synthesis, so that their conditions never shape the logic.
chformal -remove
synth -top $design -flatten -noabc
opt -purge

# Register cells take the names of the bits they drive, before the flops are mapped.
splitnets
yosys rename -wire -move-to-cell

# A flop named after the output port it drives (rb_rdata[26]) shares that name with the port's
# net, and OpenSTA's SPEF reader then takes the net's nodes (rb_rdata[26]:10) for pins of the
# flop. Such flops take a _q suffix (rb_rdata_q[26]).
proc selected_names {out_dir pattern} {
    global design
    tee -q -o $out_dir/select.txt select -list $pattern
    set in [open $out_dir/select.txt r]
    set names {}
    foreach line [split [string trim [read $in]] \n] {
        if {[string match $design/* $line]} {
            lappend names [string range $line [string length $design/] end]
        }
    }
    close $in
    file delete $out_dir/select.txt
    return $names
}
set outputs [selected_names $out_dir o:*]
set cells [selected_names $out_dir c:*]
yosys cd $design
set renamed 0
foreach cell $cells {
    if {![regexp {^(.+?)(\[[0-9]+\])?$} $cell -> base bit] || $base ni $outputs} {
        continue
    }
    if {"${base}_q$bit" in $cells} {
        error "synth: a cell named ${base}_q$bit is already there"
    }
    yosys rename $cell ${base}_q$bit
    incr renamed
}
yosys cd ..
puts "synth: $renamed flops at output ports renamed"

# FLOPS
dfflibmap -liberty [lsearch -inline $cell_libs *_SEQ_*] {*}$dont_use_args
opt
select -assert-none t:DFF* t:$synth(flop) %d

# LOGIC
setundef -zero
set constr [open $out_dir/abc.constr w]
puts $constr "set_driving_cell $synth(abc_driver)"
puts $constr "set_load $synth(abc_load)"
close $constr
abc -D $synth(period) -constr $out_dir/abc.constr {*}$lib_args {*}$dont_use_args

# NETLIST
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$synth(tie_high) -locell {*}$synth(tie_low)
insbuf -buf {*}$synth(buffer)
tee -o $out_dir/synth_check.txt check -assert -mapped
tee -o $out_dir/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
file rename -force $out_dir/1_synth.v.tmp $out_dir/1_synth.v
