# ROUTING

# Global route with the given share of each layer's tracks held back; fails on an overflow above limit
# tracks, counted against the capacity left after that share.
proc route_globally {report adjustments limit} {
    foreach {layers adjustment} $adjustments {
        set_global_routing_layer_adjustment $layers $adjustment
    }
    # The router writes the report only when some edge is congested, so an old one must not stay.
    file delete -force $report
    global_route -congestion_iterations 100 -congestion_report_file $report -allow_congestion -verbose
    set overflow [global_route_overflow $report]
    puts "route: global route overflow $overflow"
    if {$overflow > $limit} {
        error "route: global route overflows by $overflow tracks, more than $limit, see $report"
    }
}

# Total overflow: the sum of the tracks missing at each congested gcell edge of the report.
proc global_route_overflow {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set overflow 0
    while {[gets $channel line] >= 0} {
        if {[regexp {congestion:(\d+)} $line -> tracks]} { incr overflow $tracks }
    }
    close $channel
    return $overflow
}

proc repair_routed {setup_margin hold_margin} {
    repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
}

proc report_routed {file} {
    report_to $file {
        report_design_area
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -digits 1
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
}

# Violations in the detailed router's report, one "violation type" entry each.
proc route_violations {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[string match "violation type:*" $line]} { incr count }
    }
    close $channel
    return $count
}

# Every signal net with a driver and a load must have wires; a net the router passed by stops the flow.
proc check_routed {} {
    set unrouted {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { lappend unrouted [$net getName] }
    }
    puts "route: [llength $unrouted] unrouted nets"
    if {[llength $unrouted]} {
        error "route: unrouted nets: [lrange $unrouted 0 9]"
    }
}
