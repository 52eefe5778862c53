source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/cts.tcl
source flow/tile/setup.tcl

read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_corners {SS FF}
read_liberty -corner ss $slice_lib
read_liberty -corner ff $slice_lib_fast
read_liberty -corner ss $pll_lib
read_liberty -corner ff $pll_lib_fast
read_db $tile_dir/3_place.odb
read_sdc $tile_sdc
set_wire_settings $top_layer
set_layout_dont_use

# CORE CLOCK TRUNK
# The trunk leaves the bypass mux north of the PLL, runs east along the south strip to the
# spine's middle column and north up it to the tap between the four slice clock pins, as
# placed strong buffers on double-width, double-spaced wires.
set pll_net [[[[block] findInst u_pll] findITerm clk_out] getNet]
set mux ""
foreach iterm [$pll_net getITerms] {
    if {[$iterm isInputSignal]} { set mux [$iterm getInst] }
}
set root_net ""
foreach iterm [$mux getITerms] {
    if {[$iterm isOutputSignal]} { set root_net [$iterm getNet] }
}

set slice_pins {}
set tap_x 0.0
set tap_y 0.0
foreach corner {sw nw se ne} {
    set pin [[[block] findInst u_slice_$corner] findITerm core_clk]
    lassign [$pin getAvgXY] found x y
    dict set slice_pins $corner $pin
    set tap_x [expr {$tap_x + [microns $x] / 4.0}]
    set tap_y [expr {$tap_y + [microns $y] / 4.0}]
}
lassign [$mux getLocation] mux_x mux_y
set mux_x [microns $mux_x]
set trunk_y [expr {[microns $mux_y] + $trunk_clearance}]

# Evenly spaced points on the way, none inside a macro.
proc clear_of_macros {x y} {
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [microns [$box xMin]]
        set x1 [microns [$box xMax]]
        set y0 [microns [$box yMin]]
        set y1 [microns [$box yMax]]
        if {$x > $x0 - 1.0 && $x < $x1 + 1.0 && $y > $y0 - 1.0 && $y < $y1 + 1.0} {
            set x [expr {$x - $x0 < $x1 - $x ? $x0 - 1.5 : $x1 + 1.5}]
        }
    }
    list $x $y
}

proc leg {x0 y0 x1 y1 step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        lappend points [clear_of_macros [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
    }
    return $points
}

set points [concat [leg $mux_x $trunk_y $tap_x $trunk_y $trunk_step] [leg $tap_x $trunk_y $tap_x $tap_y $trunk_step]]

# The sinks leave the root net; the trunk then runs from it to the tap.
set sinks {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
        $iterm disconnect
    }
}

create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
proc clock_buffer {master name x y input} {
    set inst [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create [block] $name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $net
    $inst setLocation [dbu [expr {floor($x / 0.054) * 0.054}]] [dbu [expr {floor($y / 0.27) * 0.27}]]
    $inst setPlacementStatus PLACED
    return $net
}

set net $root_net
set trunk_nets [list $root_net]
set index 0
foreach point $points {
    set net [clock_buffer $trunk_buffer clock_trunk_$index {*}$point $net]
    lappend trunk_nets $net
    incr index
}
foreach trunk_net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}
set trunk_end $net
puts [format "cts: trunk of %d buffers from %.1f, %.1f to the tap at %.1f, %.1f um" $index $mux_x $trunk_y $tap_x $tap_y]

# SLICE BRANCHES
# One buffer at the tap for each slice, each driving one wire of equal length to its slice's
# clock pin, since the slices stand mirrored about the tap.
dict for {corner pin} $slice_pins {
    set branch [clock_buffer $branch_buffer clock_slice_$corner $tap_x $tap_y $trunk_end]
    assign_ndr -ndr clock_trunk -net [$branch getName]
    $pin connect $branch
}

# TOP TREE
# Every other core sink hangs on the top's own tree, rooted at the tap.
set top_root [clock_buffer $branch_buffer clock_top $tap_x $tap_y $trunk_end]
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "force_slice"} continue
    $iterm connect $top_root
}
detailed_placement

set clock_nets [list [$top_root getName]]
foreach port {fabric_clk apb_pclk} {
    lappend clock_nets [[[[block] findBTerm $port] getNet] getName]
}
set detached [detach_sram_clocks]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf $branch_buffer -max_skew $tree_max_skew

# The SRAMs are clocked by the core clock, so their clock pins hang on the nearest leaf of the
# top's core tree, never on a leaf of the fabric or APB tree nearby.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]]} {
                    dict set leaves [$net getName] $net
                } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    dict values $leaves
}

set leaves [tree_leaves $top_root]
foreach {pin root} $detached {
    lassign [$pin getAvgXY] found x y
    set best $top_root
    set distance 1e18
    foreach leaf $leaves {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $leaf
        }
    }
    $pin connect $best
}
set_propagated_clock [all_clocks]
connect_supplies

# REPAIR
repair_after_tree $tile_sdc $hold_margin

# INSERTION AND SKEW
# From the PLL output pin to each slice clock pin, and the top's own registers.
report_to $tile_dir/reports/4_cts_insertion.txt {
    foreach scene {ss ff} {
        foreach corner {sw nw se ne} {
            puts "$scene u_slice_$corner/core_clk"
            report_arrival -scene $scene -digits 1 [get_pins u_slice_$corner/core_clk]
        }
        puts "$scene mean arrival at the top's core registers: [format %.1f [mean_clock_arrival core_clk $scene]]"
    }
}
report_clock_tree $tile_dir/reports/4_cts.txt
save_stage $tile_dir 4_cts
write_verilog $tile_dir/4_cts.v
