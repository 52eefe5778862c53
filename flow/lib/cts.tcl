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

# Nets of a clock's own tree that reach register clock pins, from its root through the tree's
# buffers only, so that no SRAM lands behind a clock gate or on another clock's tree.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[string match SDFH* $master] || [string match DFF* $master]} {
                    dict set leaves [$net getName] $net
                } elseif {[string match BUF* $master]} {
                    set output [[[$iterm getInst] findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                }
            }
        }
        set nets $next
    }
    dict values $leaves
}

proc attach_sram_clocks {detached} {
    set trees {}
    foreach {pin root} $detached {
        if {![dict exists $trees [$root getName]]} {
            dict set trees [$root getName] [tree_leaves $root]
        }
        lassign [$pin getAvgXY] found x y
        set best $root
        set distance 1e18
        foreach leaf [dict get $trees [$root getName]] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL"} continue
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set best $leaf
            }
        }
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
