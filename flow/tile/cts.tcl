source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/cts.tcl
source flow/scan/stitch.tcl
source flow/tile/regions.tcl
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

# The first buffer stands right by the mux, whose cell is too weak for a long wire.
set points [concat [list [list $mux_x $trunk_y]] [leg $mux_x $trunk_y $tap_x $trunk_y $trunk_step] \
    [leg $tap_x $trunk_y $tap_x $tap_y $trunk_step]]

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
# Every other core sink hangs on the top's own tree, rooted at the tap behind a delay line that
# is set once the tree stands.
set top_root [clock_buffer $branch_buffer clock_top $tap_x $tap_y $trunk_end]
foreach iterm $sinks {
    if {[[[$iterm getInst] getMaster] getName] eq "force_slice"} continue
    $iterm connect $top_root
}
strengthen_clock_gates $clock_gate_cell
split_clock_gates $clock_cluster_size $clock_gate_span
balance_scan_enable $scan_enable_buffer $scan_enable_fanout

# The fabric tree runs from its north pin down the spine to the ring stations and the FIFO ends,
# and the APB tree from its south pin.
set clock_nets [list [$top_root getName]]
foreach port {fabric_clk apb_pclk} {
    lappend clock_nets [[[[block] findBTerm $port] getNet] getName]
}
set detached [detach_sram_clocks]
clock_tree_synthesis -clk_nets $clock_nets -buf_list $tree_buffers -root_buf $branch_buffer \
    -sink_clustering_size $clock_cluster_size -apply_ndr half {*}[hook clock_tree_options]
attach_sram_clocks $detached

# LEAF BUFFERS
# The tree builder left leaf buffers at the edge of a placement region, up to 46 um from the centre
# of their registers, and their clock slew reached 66 ps at the typical corner (60 allowed). A leaf
# buffer that far from its sinks moves to their centre.
proc center_clock_leaves {limit} {
    set moved 0
    foreach inst [[block] getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        set x 0
        set y 0
        set count 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] found pin_x pin_y
            incr x $pin_x
            incr y $pin_y
            incr count
        }
        if {$count == 0} continue
        set x [expr {$x / $count}]
        set y [expr {$y / $count}]
        lassign [$inst getLocation] buffer_x buffer_y
        if {abs($x - $buffer_x) + abs($y - $buffer_y) < [dbu $limit]} continue
        $inst setLocation $x $y
        incr moved
    }
    return $moved
}
puts "cts: [center_clock_leaves $leaf_distance] leaf buffers moved to their registers"
puts "cts: [bind_buffers_to_regions {clkbuf_* scan_enable_*}] clock and scan-enable buffers join regions"
connect_supplies

set ::clock_tree_built 1
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TOP LATENCY
# The top's core registers are clocked at the slices' own register latency behind their clock
# pins, so boundary paths see no step in the clock (the architecture note's finding 12). Delay
# buffers go in ahead of the top's tree until its mean arrival reaches that of the slices.
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin]}
    if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "cts: no core clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc slice_arrival {scene} {
    global slice_latency
    set sum 0.0
    foreach corner {sw nw se ne} {
        set sum [expr {$sum + [pin_arrival u_slice_$corner/core_clk $scene]}]
    }
    expr {$sum / 4.0 + $slice_latency}
}

set target [slice_arrival ss]
set top [mean_clock_arrival core_clk ss]
puts [format "cts: top registers at %.1f ps, slice registers at %.1f ps (slice latency %.1f ps)" $top $target $slice_latency]
set delay_input $trunk_end
set delays 0
while {$target - $top > $delay_step / 2.0 && $delays < 40} {
    set delay_net [clock_buffer $delay_buffer clock_top_delay_$delays $tap_x $tap_y $delay_input]
    set top_input [[[block] findInst clock_top] findITerm A]
    $top_input disconnect
    $top_input connect $delay_net
    set delay_input $delay_net
    incr delays
    estimate_parasitics -placement
    set top [mean_clock_arrival core_clk ss]
}
detailed_placement
estimate_parasitics -placement
puts [format "cts: %d delay buffers, top registers at %.1f ps against %.1f ps" $delays \
    [mean_clock_arrival core_clk ss] [slice_arrival ss]]

report_to $tile_dir/reports/4_cts_insertion.txt {
    foreach scene {ss ff} {
        foreach corner {sw nw se ne} {
            puts [format "%s u_slice_$corner/core_clk %.1f ps" $scene [pin_arrival u_slice_$corner/core_clk $scene]]
        }
        puts [format "%s top core registers, mean %.1f ps" $scene [mean_clock_arrival core_clk $scene]]
    }
    puts [format "ss slice registers, mean %.1f ps (slice latency %.1f ps)" [slice_arrival ss] $slice_latency]
}

# FABRIC PORT REGISTERS
# The port budgets count from the mean clock arrival at the fabric registers, and every port
# register must stand within 40 ps of it. The tree builder balances all fabric sinks together, and
# with the atom FIFO's region 80 um tall the force FIFO's read registers ended 45 ps early at
# sign-off. Leaves whose port registers come early get a delay buffer in front of those registers.

# Returns the clock pins of the registers on paths from the inputs or to the outputs, as a dict of
# the timer's pin names and the database's pins.
proc port_register_clock_pins {inputs outputs} {
    set cells {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only -flat] {
        lappend cells [get_cells -of_objects $pin]
    }
    foreach pin [get_fanin -to [get_ports $outputs] -startpoints_only -flat] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend cells [get_cells -of_objects $pin]
        }
    }
    set pins {}
    foreach cell $cells {
        set inst [sta::sta_to_db_inst $cell]
        if {![[$inst getMaster] isSequential] || [string match ICG* [[$inst getMaster] getName]]} continue
        dict set pins [get_full_name $cell]/CLK [$inst findITerm CLK]
    }
    return $pins
}

proc clock_pin_arrival {pin} {
    with_output_to_variable text {report_arrival -scene ss -digits 3 [get_pins $pin]}
    if {![regexp {\(fabric_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        error "cts: no fabric clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

proc port_register_arrivals {pins} {
    set arrivals {}
    dict for {pin iterm} $pins {
        dict set arrivals $pin [clock_pin_arrival $pin]
    }
    return $arrivals
}

# The aim is the mean over every fabric register, from which the budgets count; the atom FIFO's
# 2,048 storage flops hold it well above the port registers. A leaf more than half a delay step
# early gets one more buffer in each round, and late leaves are left as they are.
proc balance_port_registers {inputs outputs master step rounds} {
    set pins [port_register_clock_pins $inputs $outputs]
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        set target [mean_clock_arrival fabric_clk ss]
        set arrivals [port_register_arrivals $pins]
        set values [dict values $arrivals]
        puts [format "cts: fabric registers at a mean of %.1f ps, %d port registers from %.1f to %.1f ps" \
            $target [dict size $pins] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
        set leaves {}
        dict for {pin iterm} $pins {
            dict lappend leaves [[$iterm getNet] getName] $pin
        }
        set delayed 0
        dict for {leaf leaf_pins} $leaves {
            set sum 0.0
            set x 0
            set y 0
            foreach pin $leaf_pins {
                set sum [expr {$sum + [dict get $arrivals $pin]}]
                lassign [[dict get $pins $pin] getAvgXY] found pin_x pin_y
                incr x $pin_x
                incr y $pin_y
            }
            set count [llength $leaf_pins]
            if {$sum / $count > $target - $step / 2.0} continue
            set net [clock_buffer $master port_clock_delay_$added [microns [expr {$x / $count}]] \
                [microns [expr {$y / $count}]] [[block] findNet $leaf]]
            foreach pin $leaf_pins {
                set iterm [dict get $pins $pin]
                $iterm disconnect
                $iterm connect $net
            }
            incr added
            incr delayed
        }
        if {$delayed == 0} break
        estimate_parasitics -placement
    }
    set values [dict values [port_register_arrivals $pins]]
    puts [format "cts: %d delay buffers, port registers from %.1f to %.1f ps against a mean of %.1f ps" \
        $added [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean_clock_arrival fabric_clk ss]]
}

balance_port_registers $fabric_inputs $fabric_outputs $port_delay_buffer $port_delay_step 4
puts "cts: [bind_buffers_to_regions port_clock_delay_*] delay buffers join regions"
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_after_tree $tile_sdc $hold_margin
report_insertion $tile_dir/reports/4_cts_top_insertion.txt core_clk {ss ff}
report_clock_tree $tile_dir/reports/4_cts.txt

# SHIFT MODE HOLD
# Only the paths from scan_in into the first flop of each top chain are repaired here. Setup repair
# took these cells out again when they were not kept (scan inputs ended 3 and 6 ps short at FF).
repair_shift_hold $tile_shift_sdc $shift_hold_margin 1
report_to $tile_dir/reports/4_cts_shift.txt {
    report_worst_slack -min -digits 1
    report_checks -path_delay min -group_path_count 5 -digits 1
}
save_stage $tile_dir 4_cts
write_verilog $tile_dir/4_cts.v
