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

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net that feeds the nearest
# leaf buffer, so that it is clocked with the registers of that leaf. Hung on the leaf itself, a big
# SRAM's pin and wire came up to 130 ps after the registers there.
proc attach_sram_clocks {detached} {
    set block [ord::get_db_block]
    set trees {}
    set index 0
    foreach {pin root} $detached {
        if {![dict exists $trees [$root getName]]} {
            dict set trees [$root getName] [tree_leaves $root]
        }
        lassign [$pin getAvgXY] found x y
        set best ""
        set distance 1e18
        foreach leaf [dict get $trees [$root getName]] {
            set driver [$leaf getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$d < $distance} {
                set distance $d
                set best [$driver getInst]
            }
        }
        if {$best eq ""} {
            $pin connect $root
            continue
        }
        set buffer [odb::dbInst_create $block [$best getMaster] sram_clock_buffer_$index]
        set net [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [[$best findITerm A] getNet]
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    detailed_placement
}

# CLOCK GATES
# The RTL's gates are the weakest of the kit, and one gate can clock over a thousand registers, whose
# tree below the gate then adds several levels to the whole clock. Every gate takes a stronger cell,
# and a gate with more than size registers, or with registers spread wider than span microns, is
# copied, one copy for each group of nearby registers, each with the same enable, so that every gate
# sits by its registers at the foot of the tree.
proc strengthen_clock_gates {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} { $inst swapMaster $master }
    }
}

# Items {x y object} in groups of at most size, no wider or taller than span (in database units),
# halved along the longer side of their box.
proc nearby_groups {items size span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= 1 || ([llength $items] <= $size && max($width, $height) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
    set groups [expr {int(ceil([llength $items] / double($size)))}]
    set half [expr {max(1, $groups / 2) * $size}]
    if {$half >= [llength $items]} { set half [expr {[llength $items] / 2}] }
    concat [nearby_groups [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
        [nearby_groups [lrange $sorted $half end] $size $span]
}

proc split_clock_gates {size span} {
    set block [ord::get_db_block]
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found x y
            lappend sinks [list $x $y $iterm]
        }
        set groups [nearby_groups $sinks $size [ord::microns_to_dbu $span]]
        if {[llength $groups] == 1} continue
        set index 0
        foreach group $groups {
            set x 0
            set y 0
            foreach item $group {
                incr x [lindex $item 0]
                incr y [lindex $item 1]
            }
            if {$index == 0} {
                set copy $gate
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
                foreach pin {CLK ENA SE} {
                    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
                }
                set net [odb::dbNet_create $block "[$gated getName]_copy$index"]
                $net setSigType CLOCK
                [$copy findITerm GCLK] connect $net
                foreach item $group {
                    [lindex $item 2] disconnect
                    [lindex $item 2] connect $net
                }
                incr copies
            }
            $copy setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $copy setPlacementStatus PLACED
            incr index
        }
    }
    puts "cts: $copies clock gate copies"
    detailed_placement
}

# TREE
proc build_clock_tree {buffers root_buffer cluster_size} {
    set detached [detach_sram_clocks]
    clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -sink_clustering_size $cluster_size \
        -apply_ndr half {*}[hook clock_tree_options]
    attach_sram_clocks $detached
    set_propagated_clock [all_clocks]
}

# A clock buffer that ends a row beside a macro draws its current through rails whose stacks up to
# the straps the macro's pins crowd out. A leaf buffer there read 0.447% of static drop on the slice,
# against 0.4%, where the rest of the core read under 0.3%. Such buffers move clear of the macro and
# are legalized with the rest.
proc clear_clock_buffers_of_macros {clearance} {
    set block [ord::get_db_block]
    set gap [ord::microns_to_dbu $clearance]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            if {[$box yMax] <= [$macro yMin] || [$box yMin] >= [$macro yMax]} continue
            lassign [$inst getLocation] x y
            if {[$box xMax] <= [$macro xMin] && [$macro xMin] - [$box xMax] < $gap} {
                $inst setLocation [expr {[$macro xMin] - $gap - [$box getDX]}] $y
                incr moved
                break
            }
            if {[$box xMin] >= [$macro xMax] && [$box xMin] - [$macro xMax] < $gap} {
                $inst setLocation [expr {[$macro xMax] + $gap}] $y
                incr moved
                break
            }
        }
    }
    puts "cts: $moved clock buffers moved clear of macros"
    detailed_placement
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

# SHIFT MODE HOLD
# The flow's timer leaves the scan inputs' checks out while scan_en is held at 0, and sign-off times
# them. The shift constraints replace the functional ones for the rest of the session, and the new
# cells are kept from the later functional repair, which would take them out again. With
# inputs_only, paths between registers keep the functional repair's cells.
proc repair_shift_hold {sdc margin {inputs_only 0}} {
    set_mode shift
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    if {$inputs_only} {
        set_false_path -hold -from [all_registers]
    }
    estimate_parasitics -placement
    set existing {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set existing [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin
    set kept 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $existing [$inst getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
    puts "cts: $kept shift-mode hold cells kept from later repair"
    detailed_placement
    check_placement -verbose
}

# Clock arrival at every register clock pin of a clock, SRAMs included, counted from the clock's
# source pin: latest, mean and earliest at each corner, with the late derate of the constraints.
proc report_insertion {file clock scenes} {
    set source [lindex [get_property [get_clocks $clock] sources] 0]
    set pins [all_registers -clock_pins -clock $clock]
    report_to $file {
        foreach scene $scenes {
            set start [get_property $source arrival_max_rise]
            set arrivals {}
            foreach pin $pins {
                with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
                if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
                    lappend arrivals $late
                }
            }
            if {![llength $arrivals]} {
                puts "$scene: no clock arrival at the registers of $clock"
                continue
            }
            with_output_to_variable text {report_arrival -scene $scene -digits 3 $source}
            if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} { set start $late }
            puts [format "%s %s: %d register clock pins, insertion max %.1f mean %.1f min %.1f ps" $scene $clock \
                [llength $arrivals] [expr {[tcl::mathfunc::max {*}$arrivals] - $start}] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $start}] \
                [expr {[tcl::mathfunc::min {*}$arrivals] - $start}]]
        }
    }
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
