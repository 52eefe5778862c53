source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
source flow/tile/setup.tcl

read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_corners {SS FF}
read_liberty -corner ss $slice_lib
read_liberty -corner ff $slice_lib_fast
read_liberty -corner ss $pll_lib
read_liberty -corner ff $pll_lib_fast
read_db $tile_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $tile_sdc
set_wire_settings $top_layer
set_layout_dont_use
set_propagated_clock [all_clocks]

# NET NAMES
# A net named like an instance reads in SPEF as that instance's pins (clock_slice_sw:23 as pin 23 of
# the buffer clock_slice_sw), which other timers then fail to find; such nets take a suffix.
foreach net [[block] getNets] {
    if {[[block] findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
    }
}

# The timer sees extracted wires only once they are read back, at every corner.
proc read_extracted {file} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $file
    foreach corner [sta::corners] {
        read_spef -corner [$corner name] $file
    }
}

# GLOBAL ROUTE
# The guides come again from the repaired placement of the global-route stage.
route_globally $tile_dir/reports/5_route_congestion.rpt $route_adjustments $route_overflow_limit

# DETAILED ROUTE
set start [clock seconds]
detailed_route -output_drc $tile_dir/reports/5_route_drc_first.rpt -verbose 1
puts [format "route: detailed route took %d s, %d violations" [expr {[clock seconds] - $start}] \
    [route_violations $tile_dir/reports/5_route_drc_first.rpt]]

# REPAIR
# Hold and setup again on the extracted wires; only new and resized cells move, and nets whose
# pins changed are routed again.
read_extracted $tile_dir/5_route_detailed.spef
eco_begin
repair_timing -setup -hold -hold_margin $route_hold_margin

# The scan inputs' hold in the same round, under the shift constraints. Their new cells join the
# kept ones, and the functional constraints come back for the rest of the session.
set_mode shift
read_sdc $tile_shift_sdc
set_propagated_clock [all_clocks]
set_false_path -hold -from [all_registers]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $tile_dir/5_route_detailed.spef
}
set existing {}
foreach inst [[block] getInsts] {
    dict set existing [$inst getName] 1
}
repair_timing -hold -hold_margin $route_shift_hold_margin
foreach inst [[block] getInsts] {
    if {![dict exists $existing [$inst getName]]} { $inst setDoNotTouch 1 }
}
set_mode func
read_sdc $tile_sdc
set_propagated_clock [all_clocks]
eco_end -output_drc $tile_dir/reports/5_route_drc.rpt -verbose 1
set violations [route_violations $tile_dir/reports/5_route_drc.rpt]
puts "route: $violations detailed-route violations"
check_routed

# ELECTRICAL
# The repair above can leave a new driver just over its slew or capacitance limit on the extracted
# wires (a repair buffer into the two position-cache SRAMs read 320.3 ps against 320 on the two-lane
# tile). Only then is the design repaired once more, with 3% of each slew limit in hand, since sign-off's
# extraction reads such slews about 1% higher. A layout that meets the limits stays as it is.
read_extracted $tile_dir/5_route_repaired.spef
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "route: $electrical slew and capacitance violations on the extracted wires"
if {$electrical} {
    eco_begin
    repair_design -slew_margin $route_slew_margin
    eco_end -output_drc $tile_dir/reports/5_route_drc.rpt -verbose 1
    set violations [route_violations $tile_dir/reports/5_route_drc.rpt]
    puts "route: $violations detailed-route violations after the electrical repair"
    check_routed
}

# PLL KEEP-OUT
# The keep-out's blockages stop every net on M1 to M7 but in the slot above the PLL's pins, which
# only the PLL's own nets may use. A wire of any other net inside the keep-out stops the flow.
set pll [[block] findInst u_pll]
set pll_nets {}
foreach iterm [$pll getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend pll_nets [$iterm getNet] }
}
set pll_box [$pll getBBox]
set margin [dbu $pll_keepout]
set keep_x0 [expr {[$pll_box xMin] - $margin}]
set keep_y0 [expr {[$pll_box yMin] - $margin}]
set keep_x1 [expr {[$pll_box xMax] + $margin}]
set keep_y1 [expr {[$pll_box yMax] + $margin}]
set strays {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
    if {[$net isSpecial] || $net in $pll_nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    if {$box eq "NULL" || [$box xMin] >= $keep_x1 || [$box yMin] >= $keep_y1} continue
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape xMin] < $keep_x1 && [$shape xMax] > $keep_x0 && [$shape yMin] < $keep_y1 && [$shape yMax] > $keep_y0} {
            lappend strays [$net getName]
            break
        }
    }
}
puts "route: [llength $strays] other nets with wires in the PLL keep-out"
if {[llength $strays]} {
    error "route: wires in the PLL keep-out: [lrange $strays 0 9]"
}

# FILL
filler_placement $fill_cells
connect_supplies
check_placement
save_stage $tile_dir 5_route
save_stage $tile_dir final
write_verilog $tile_dir/final.v

# TIMING
# The layout is written ahead of the extraction, which can drop the router's patches. The parasitics
# are kept for the project's clock and flat timing checks.
read_extracted $tile_dir/final.spef
report_routed $tile_dir/reports/5_route.txt
report_to $tile_dir/reports/5_route_corners.txt {
    foreach {scene delay} {ss max ff min ss min ff max} {
        set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
        puts [format "%s %s worst slack %.1f ps" $scene $delay [get_property $path slack]]
    }
}

# The scan inputs' hold on the final wires.
set_mode shift
read_sdc $tile_shift_sdc
set_propagated_clock [all_clocks]
foreach corner [sta::corners] {
    read_spef -corner [$corner name] $tile_dir/final.spef
}
report_to $tile_dir/reports/5_route_shift.txt {
    report_worst_slack -min -digits 1
    report_checks -path_delay min -group_path_count 3 -digits 1 -format end
}
