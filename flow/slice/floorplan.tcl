source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/slice/setup.tcl
source flow/scan/swap.tcl

read_physical_views
read_timing_views SS
read_verilog $slice_dir/synth.v
link_design $design
read_sdc $slice_sdc
set_layout_dont_use

# OUTLINE
# Cells with their scan twins, the taps (about 0.3% of a row at a 25 um pitch) and the SRAMs.
lassign [netlist_area] cell_area sram_area
set scan_area [scan_area_added]
set logic_area [expr {($cell_area + $scan_area) * 1.003 * $placement_growth}]
# A frozen die keeps its size, and the cells fill it at the utilization that they reach.
if {$::env(SLICE_DIE) ne ""} {
    lassign $::env(SLICE_DIE) die_width die_height
    set core_width [expr {$die_width - 2 * $core_margin}]
    set core_height [expr {$die_height - 2 * $core_margin}]
} else {
    lassign [core_size [expr {$logic_area + $sram_area}] $utilization $height_over_width $row_height $site_width] \
        core_width core_height
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "floorplan: cells %.0f um2, scan +%.0f, SRAMs %.0f; core %.2f x %.2f um, die %.2f x %.2f um, %.2f%% expected" \
    $cell_area $scan_area $sram_area $core_width $core_height $die_width $die_height \
    [expr {100.0 * ($logic_area + $sram_area) / ($core_width * $core_height)}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

swap_scan_flops scan_en

# SRAMS
# Columns from west to east: zeta banks, the triplet lanes, pair vectors back to back with two force banks,
# the accumulator, four force banks back to back, the pair and bond-order units with the ports, and the
# interpolation tables on the east edge below the ports. Every pin edge (the left edge in R0) faces a band
# of its own unit's logic; back-to-back columns touch only at their backs.
set zeta_banks [find_srams fakeram7_256x32 *]
set tables [find_srams fakeram7_128x64 *]
set force_banks {}
foreach pattern $force_bank_patterns {
    lappend force_banks {*}[find_srams fakeram_256x128 $pattern]
}
set pair_vectors {}
foreach inst [find_srams fakeram_256x128 *] {
    if {$inst ni $force_banks} { lappend pair_vectors $inst }
}
foreach {group count} [list zeta_banks 4 tables 4 force_banks 6 pair_vectors 2] {
    if {[llength [set $group]] != $count} {
        error "floorplan: found [llength [set $group]] $group, expected $count"
    }
}

set x0 $core_margin
set y0 $core_margin
set x1 [expr {$core_margin + $core_width}]
set y1 [expr {$core_margin + $core_height}]

# A column starts on a 0.432 um grid in x (sites, M3 and M4 tracks) and a 2.16 um grid in y (rows and M4
# tracks). Its SRAMs stand sram_gap apart, whole M4 pitches and less than a row. Abutted, the pin at the
# bottom corner of each upper SRAM touched the one below and could not be routed; a gap of a row or more
# drew the crossing wires into one row of gcells, the tightest spot at global route.
proc stack_column {insts x orientation {bottom ""}} {
    global y0 y1 sram_gap
    set x [snap $x 0.432]
    set height [expr {[stack_height $insts] + ([llength $insts] - 1) * $sram_gap}]
    if {$bottom eq ""} {
        set y [snap [expr {$y0 + ($y1 - $y0 - $height) / 2.0}] 2.16]
    } else {
        set y [snap $bottom 2.16]
    }
    foreach inst $insts {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + [lindex [macro_size $inst] 1] + $sram_gap}]
    }
    expr {$x + [column_width $insts]}
}

set columns [list \
    [list [lrange $zeta_banks 0 3] MY] \
    [list [lrange $pair_vectors 0 1] R0] \
    [list [lrange $force_banks 0 1] MY] \
    [list [lrange $force_banks 2 3] R0] \
    [list [lrange $force_banks 4 5] MY] \
    [list $tables R0]]
set fixed 0.0
foreach column $columns {
    set fixed [expr {$fixed + [column_width [lindex $column 0]]}]
}
set band [expr {($core_width - $fixed) / 3.0}]
puts [format "floorplan: logic bands %.1f um wide" $band]

set x $x0
foreach column [lrange $columns 0 4] gap {0 band 0 band 0} {
    if {$gap eq "band"} { set x [expr {$x + $band}] }
    set x [stack_column [lindex $column 0] $x [lindex $column 1]]
}
stack_column $tables [expr {floor(($x1 - [column_width $tables]) / 0.432) * 0.432}] R0 $y0

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# POWER GRID
source flow/lib/pdn.tcl
source flow/slice/pdn.tcl

# PORTS
set band_low [expr {$die_height * [lindex $port_band 0]}]
set band_high [expr {$die_height * [lindex $port_band 1] - 2.0}]
# The clock pin takes the end of the band nearest the slice's centre, which shortens the tree's way to
# the far corner, the longest branch of a balanced tree.
set clock_y [expr {$band_low + 1.0}]
place_pin -pin_name core_clk -layer M4 -location [list $die_width $clock_y] -force_to_die_boundary
# Buses stay in bit order, so the tile's wires to the spine run straight, and the pins spread over the band.
set feed [concat feed_valid [lmap bit [lsort -dictionary [lmap b [[block] getBTerms] {$b getName}]] {
    if {[string match feed_data* $bit]} { set bit } else continue }] feed_ready]
set partial [concat partial_valid [lmap bit [lsort -dictionary [lmap b [[block] getBTerms] {$b getName}]] {
    if {[string match partial_data* $bit]} { set bit } else continue }] partial_ready]
set others {}
foreach bterm [[block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "core_clk"} continue
    lappend others $name
}
set_io_pin_constraint -pin_names $others -region $port_edge:$band_low-$band_high
# A group keeps to one layer, so the buses go in ordered groups of 64 pins.
foreach bus [list $feed $partial] {
    for {set first 0} {$first < [llength $bus]} {incr first 64} {
        set_io_pin_constraint -pin_names [lrange $bus $first [expr {$first + 63}]] -group -order
    }
}
place_pins -hor_layers $port_layers -ver_layers M5 -min_distance 0.3

report_to $slice_dir/reports/2_floorplan.txt {
    report_design_area
}
save_stage $slice_dir 2_floorplan
