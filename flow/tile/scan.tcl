# TILE SCAN CHAINS
# The slices bring chains 0 to 31 on their own pins. The top's flops form chains 32 to 36 on the
# core clock, 37 and 38 on the fabric clock and 39 on the APB clock, so no chain crosses a domain.
# Each domain's flops are ordered by the serpentine of the slice flow, over bands a few rows tall,
# and cut into equal chains, none longer than the slice's longest.

# Whether a flop's D input comes, through at most a few gates, from another clock domain or a
# macro (the PLL's lock): a synchronizer's first stage, which must not end a chain. Ports are
# synchronous to their domain, and the asynchronous resets reach only the reset synchronizers,
# which have no scan twin.
proc crossing_input {inst clock} {
    global flop_clock
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[[$driver getMaster] isBlock]} { return 1 }
                if {[dict exists $flop_clock [$driver getName]]} {
                    if {[dict get $flop_clock [$driver getName]] ne $clock} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}

# The clock of every register, by instance name.
proc map_flop_clocks {clocks} {
    global flop_clock
    set flop_clock {}
    foreach clock $clocks {
        foreach cell [all_registers -clock $clock -cells] {
            dict set flop_clock [get_full_name $cell] $clock
        }
    }
}

proc domain_flops {clock} {
    set block [ord::get_db_block]
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops [list {*}[scan_center $inst] $inst]
    }
    return $flops
}

proc stitch_domain {clock first_chain chains longest scan_in scan_out} {
    set block [ord::get_db_block]
    set flops [domain_flops $clock]
    if {[llength $flops] < $chains} {
        error "scan: $clock has [llength $flops] scan flops for $chains chains"
    }
    set length [expr {([llength $flops] + $chains - 1) / $chains}]
    if {$length > $longest} {
        error "scan: $clock would put $length of its [llength $flops] scan flops on a chain, more than the slice chain length of $longest"
    }
    global scan_band_height
    set core [$block getCoreArea]
    set bands [expr {max($chains * 4, int([ord::dbu_to_microns [$core dy]] / $scan_band_height))}]
    set ordered [serpentine $flops $bands]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set members [lrange $ordered $start [expr {$end - 1}]]

        # Move the last flop that is no synchronizer stage to the end of the chain.
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![crossing_input [lindex $members $last] $clock]} break
        }
        if {$last < 0} {
            error "scan: every flop of chain [expr {$first_chain + $chain}] takes a crossing input"
        }
        set tail [lindex $members $last]
        set members [list {*}[lreplace $members $last $last] $tail]

        set index [expr {$first_chain + $chain}]
        set previous [[$block findBTerm "$scan_in\[$index\]"] getNet]
        foreach flop $members {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
        }
        set port [$block findBTerm "$scan_out\[$index\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} { remove_dead_drivers $old }
        puts "scan: chain $index ($clock) has [llength $members] flops"
        set start $end
    }
}
