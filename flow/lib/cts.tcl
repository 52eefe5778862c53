# CLOCK TREE

# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops.
# Their clock pins leave the net for the build and then hang on the nearest leaf of the register tree.
proc detach_sram_clocks {} {
    global sram_masters
    set detached {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} continue
        set pin [$inst findITerm clk]
        lappend detached $pin [$pin getNet]
        $pin disconnect
    }
    return $detached
}

proc attach_sram_clocks {detached} {
    set leaves {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        dict set leaves [$net getName] [list [[$driver getInst] getLocation] $net]
    }
    foreach {pin root} $detached {
        lassign [$pin getAvgXY] found x y
        set best ""
        set distance 1e18
        dict for {name leaf} $leaves {
            lassign $leaf location net
            set d [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $net
            }
        }
        if {$best eq ""} { set best $root }
        $pin connect $best
    }
}

proc build_clock_tree {buffers root_buffer} {
    set detached [detach_sram_clocks]
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -apply_ndr half {*}[hook clock_tree_options]
    attach_sram_clocks $detached
    set_propagated_clock [all_clocks]
}

# Port budgets count from the mean register clock arrival, which exists only once the tree is built,
# so the constraints are read again before repair.
proc repair_after_tree {sdc hold_margin} {
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_timing -setup -hold -hold_margin $hold_margin
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}

proc report_clock_tree {file} {
    report_to $file {
        report_clock_latency -digits 1
        report_clock_skew -digits 1
        report_clock_skew -hold -digits 1
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        report_tns -digits 1
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1
    }
}
