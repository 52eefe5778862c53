# PLACEMENT STEPS

proc place_cells {density} {
    global_placement -timing_driven -density $density
}

# Repair on placement wires; the clock is still ideal.
proc repair_placed {} {
    estimate_parasitics -placement
    repair_design
    hook repair
    repair_timing -setup
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

# Utilization as the specification counts it: cells, taps and macros over the core.
proc placed_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {$area / (double([$core dx]) * [$core dy])}
}

proc report_placement {file} {
    report_to $file {
        report_design_area
        report_worst_slack -max -digits 1
        report_wns -digits 1
        report_tns -digits 1
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    puts [format "placement: utilization %.2f%%" [expr {100 * [placed_utilization]}]]
}

# Global route for the congestion map; the stage keeps no routes.
proc report_congestion {file} {
    set_global_routing_layer_adjustment M2-M3 0.5
    set_global_routing_layer_adjustment M4-M6 0.3
    global_route -congestion_report_file $file -allow_congestion -verbose
}
