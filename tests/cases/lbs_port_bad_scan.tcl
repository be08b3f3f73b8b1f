# EXPECTED RESULTS
# Each line is an extended regular expression that some line of the trace or run log must match.
# expect: ^chain 4 .*FAIL shift
# expect: ^chain 9 FAIL trace
# expect: ^FAIL 403 of 7260 scan flops are on no chain
# expect: ^chain 12 FAIL order, flop 100 stitched
# expect: ^chain 12 length 403 inversion 1 PASS

# Flops of a chain from scan_in to scan_out, walked back from scan_out through buffers.
proc chain_flops {chain} {
    set net [[$::block findBTerm "scan_out\[$chain\]"] getNet]
    set flops {}
    while {1} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return [lreverse $flops]
        }
        set master [[$driver getMaster] getName]
        if {[string match SDF* $master]} {
            lappend flops $driver
            set net [[$driver findITerm SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            error "chain $chain reaches $master [$driver getName]"
        }
    }
}

# Chain 4: scan enable of its 200th flop tied low, so that flop captures D in shift.
set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_case_tie]
set low [odb::dbNet_create $block scan_case_low]
[$tie findITerm L] connect $low
set flop [lindex [chain_flops 4] 199]
[$flop findITerm SE] disconnect
[$flop findITerm SE] connect $low
puts "case: [$flop getName] in chain 4 has SE tied low"

# Chain 9: SI of its 201st flop moved from the 200th flop onto its own D net.
set flop [lindex [chain_flops 9] 200]
set data [[$flop findITerm D] getNet]
[$flop findITerm SI] disconnect
[$flop findITerm SI] connect $data
puts "case: [$flop getName] in chain 9 has SI on its D net [$data getName]"

# Chain 12: its 100th and 101st flops change places. The chain keeps its length, so only the
# stitched order shows it.
set chain [chain_flops 12]
set first [lindex $chain 99]
set second [lindex $chain 100]
set after [lindex $chain 101]
set first_in [[$first findITerm SI] getNet]
set second_in [[$second findITerm SI] getNet]
set after_in [[$after findITerm SI] getNet]
foreach {flop net} [list $second $first_in $first $after_in $after $second_in] {
    [$flop findITerm SI] disconnect
    [$flop findITerm SI] connect $net
}
puts "case: [$second getName] and [$first getName] in chain 12 change places"
