# SRAM clock helpers

# Return the flops that register an SRAM's read data
proc read_flops {sram} {
    set prefix "[string range [$sram getName] 0 end-[string length u_sram]]rd_data"
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string equal -length [string length $prefix] $prefix [$inst getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

# Return how long before its earliest read-data flop an SRAM is clocked, and
# print both arrivals
proc sram_clock_lead {sram} {
    set sram_arrival [get_property [get_pins "[$sram getName]/A_CLK"] arrival_max_rise]
    set earliest 1e9
    foreach flop [read_flops $sram] {
        set earliest [expr {min($earliest, [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise])}]
    }
    puts [format "sram clock: %s clocked at %.3f ns, its read-data flops from %.3f ns" \
        [$sram getName] $sram_arrival $earliest]
    return [expr {$earliest - $sram_arrival}]
}
