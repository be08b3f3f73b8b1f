# Hold buffers in the chains from the top's MAC inputs to the partitions' pins
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set inputs 0
set buffered 0
set total 0
foreach bterm [$block getBTerms] {
    if {![regexp {^p[0-3]_(rx_|tx_ready)} [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
        continue
    }
    incr inputs
    set net [$bterm getNet]
    set count 0
    while {$net ne "" && $net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match hold* [$inst getName]] && [$iterm isInputSignal]} {
                incr count
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal]} {
                        set next [$pin getNet]
                    }
                }
            }
        }
        set net $next
    }
    incr total $count
    if {$count} {
        incr buffered
    }
}
puts "mac inputs $inputs, with hold buffers $buffered, hold buffers on them $total"
