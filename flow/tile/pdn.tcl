add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
add_global_connection -net VSSPLL -inst_pattern {^u_pll$} -pin_pattern {^VSSPLL$} -ground
global_connect

# BUMP ARRAY
# The array starts 20 um in from the die's southwest corner. Where its last column or row of pads
# would stand past the die's edge, as the 14th column and row of the two-lane die would at 540 um,
# the array is centred on the die along that axis, so that every pad lies within the die. The M9 straps follow the columns and the M8 straps the rows.
proc bump_start {extent} {
    global bump_offset bump_pitch bump_pad
    set last [expr {$bump_offset + floor(($extent - $bump_offset) / $bump_pitch) * $bump_pitch}]
    if {$last + $bump_pad / 2.0 <= $extent} {
        return $bump_offset
    }
    expr {($extent - ($last - $bump_offset)) / 2.0}
}
set die [[block] getDieArea]
set bump_x0 [bump_start [microns [$die xMax]]]
set bump_y0 [bump_start [microns [$die yMax]]]
set column_strap_offset [expr {$strap_offset + ($bump_x0 - $bump_offset)}]
set row_strap_offset [expr {$strap_offset + ($bump_y0 - $bump_offset)}]
puts [format "pdn: bumps from %.3f, %.3f um, every %.0f um" $bump_x0 $bump_y0 $bump_pitch]

# SPINE STRAPS
# The spine's M6 straps run out to the first M7 strap of their net, so an M7 pair close to a slice
# leaves M6 stubs at the slice's M4 port pins (0.11 um on the two-lane die, 32 router faults). Where
# a pair would come within 2 um of a slice, the pairs are centred in the spine instead.
set spine_strap 0.544
set spine_pitch 10.8
set spine_pair [expr {3 * $spine_strap}]
set spine_offset 2.0
set spine_clearance 2.0
set core_x0 [microns [[[block] getCoreArea] xMin]]
set spine_gap $spine_width
for {set left [expr {$core_x0 + $spine_offset - $spine_strap / 2.0}]} {$left < $spine_x1} {set left [expr {$left + $spine_pitch}]} {
    if {$left + $spine_pair <= $spine_x0 - $spine_clearance} continue
    set spine_gap [expr {min($spine_gap, $left - $spine_x0, $spine_x1 - $left - $spine_pair)}]
}
if {$spine_gap < $spine_clearance} {
    set pairs [expr {floor(($spine_width - $spine_pair) / $spine_pitch)}]
    set margin [expr {($spine_width - $spine_pair - $pairs * $spine_pitch) / 2.0}]
    set spine_offset [expr {fmod($spine_x0 + $margin + $spine_strap / 2.0 - $core_x0, $spine_pitch)}]
}
puts [format "pdn: spine M7 pairs from %.3f um, %.3f um from the slices before" $spine_offset $spine_gap]

# CORE GRID
# Rails on M1 and M2 and straps on M5 and M6 where cells sit, as in the slice; M7 straps over
# everything to reach the slices' M6 pins; M8 and M9 in VDD and VSS pairs under the bumps.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $spine_strap -spacing $spine_strap -pitch $spine_pitch -offset $spine_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $row_strap_offset \
    -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $column_strap_offset \
    -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The tile's M7 straps land on the slices' M6 supply pins. M8 and M9 are thin, so most of a slice's
# current spreads on M7 before it reaches them: over the slices, where only the top's few crossing
# nets use M7, the straps stand four times as close as over the spine and are 0.608 um wide, the
# widest that the deck allows (at most 0.64 um, and not an even multiple of 32 nm), which leaves
# about 0.95 um of each 2.7 um for those nets. Closer straps over the spine put M6 stubs at the
# slices' pin edges, which the router could not clear.
# The straps' phase follows the slice's width, so that the last pair ends 1.2 um inside the pin edge.
# A strap across that edge put M6-M7 vias on the spine's M6 straps beside the slices' M6 pins, and
# the router left 35 shorts and spacing faults there. The offset counts to a strap's centre, from
# each slice's lower left corner.
set slice_strap_width 0.608
set slice_strap_spacing 0.544
set slice_strap_pitch 2.7
set slice_width [microns [[[[block] findInst u_slice_sw] getMaster] getWidth]]
set slice_edge_guard {}

# Sign-off's drop analysis feeds a slice at one point of each M6 pin on the slice's centre line, so a
# net's drop grows with the pin length to its nearest strap. The one-lane slice keeps the phase with
# which it was signed off (VSS 0.23 um from the line, VDD 0.93 um).
if {abs($slice_width - 210.06) < 0.0005} {
    set slice_strap_pair [expr {2 * $slice_strap_width + $slice_strap_spacing}]
    set slice_strap_offset [expr {fmod($slice_width - 1.2 - $slice_strap_pair, $slice_strap_pitch) + $slice_strap_width / 2.0}]
} else {
    # Other slices get pairs 0.096 um apart with one pair centred on the line, both nets 0.352 um from
    # it. pdngen draws a strap whose centre lies inside the slice even where it crosses the edge, which
    # put vias on the spine's M6 straps (39 router faults), so M7 is blocked along the slices' east and
    # west edges while the grid is built.
    set slice_strap_spacing 0.096
    set slice_strap_pair [expr {2 * $slice_strap_width + $slice_strap_spacing}]
    set slice_strap_offset [expr {fmod(($slice_width - $slice_strap_pair) / 2.0, $slice_strap_pitch) + $slice_strap_width / 2.0}]
    set m7 [[[ord::get_db] getTech] findLayer M7]
    foreach corner {sw nw se ne} {
        set box [[[block] findInst u_slice_$corner] getBBox]
        foreach {edge inward} [list [$box xMin] 1 [$box xMax] -1] {
            set x0 [expr {$edge + $inward * [dbu 1.5]}]
            set x1 [expr {$edge - $inward * [dbu 0.5]}]
            lappend slice_edge_guard [odb::dbObstruction_create [block] $m7 [expr {min($x0, $x1)}] [$box yMin] \
                [expr {max($x0, $x1)}] [$box yMax]]
        }
    }
}
puts [format "pdn: slice straps from %.3f um, %.3f um apart in a pair" $slice_strap_offset $slice_strap_spacing]
define_pdn_grid -name slices -voltage_domains CORE -macro -cells force_slice -orient {R0 MX MY R180}
add_pdn_stripe -grid slices -layer M7 -width $slice_strap_width -spacing $slice_strap_spacing -pitch $slice_strap_pitch \
    -offset $slice_strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

# SRAM GRID
sram_grid 5.4

# The core grid stays out of the PLL's keep-out on every layer. The blockage is lifted again
# once the grid is built; the keep-out's own blockages on M1 to M7 stay.
set pll_guard {}
foreach level {1 2 3 4 5 6 7 8 9} {
    set layer [[[ord::get_db] getTech] findLayer M$level]
    lappend pll_guard [odb::dbObstruction_create [block] $layer 0 0 [dbu $keep_x1] [dbu $keep_y1]]
}
pdngen
foreach guard [concat $pll_guard $slice_edge_guard] {
    odb::dbObstruction_destroy $guard
}

# PLL SUPPLY
# The PLL has its own VDDPLL and VSSPLL on M8. pdngen keeps only straps that join the core
# grid, so the PLL's M9 straps, which must stay apart from it, and their vias are drawn here.
set tech [[ord::get_db] getTech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set v8 [$tech findLayer V8]
set pll_nets {}
foreach {name type} {VDDPLL POWER VSSPLL GROUND} {
    set net [[block] findNet $name]
    $net setSpecial
    $net setSigType $type
    dict set pll_nets $name [odb::dbSWire_create $net ROUTED]
}

# The PLL's supply pin shapes on M8, in die coordinates.
set pin_shapes {}
set transform [$pll getTransform]
foreach name {VDDPLL VSSPLL} {
    foreach mpin [[[$pll getMaster] findMTerm $name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $m8} continue
            set rect [$box getBox]
            $transform apply $rect
            lappend pin_shapes [list $name [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
}

# M9 straps across the PLL, alternating VDDPLL and VSSPLL, each joined to the M8 pins of its net.
set pll_box [$pll getBBox]
set cut 40
set cut_pitch 114
set strap [dbu $pll_strap_width]
set vias 0
set index 0
for {set x [expr {[$pll_box xMin] + [dbu $pll_strap_offset]}]} {$x + $strap <= [$pll_box xMax]} {incr x [dbu $pll_strap_pitch]} {
    set name [lindex {VDDPLL VSSPLL} [expr {$index % 2}]]
    set swire [dict get $pll_nets $name]
    odb::dbSBox_create $swire $m9 $x [$pll_box yMin] [expr {$x + $strap}] [$pll_box yMax] STRIPE
    foreach shape $pin_shapes {
        lassign $shape pin_net x0 y0 x1 y1
        if {$pin_net ne $name} continue
        set columns [expr {($strap - $cut) / $cut_pitch + 1}]
        set rows [expr {($y1 - $y0 - $cut - 40) / $cut_pitch + 1}]
        set params [odb::dbViaParams]
        $params setXCutSize $cut
        $params setYCutSize $cut
        $params setXCutSpacing [expr {$cut_pitch - $cut}]
        $params setYCutSpacing [expr {$cut_pitch - $cut}]
        $params setNumCutCols $columns
        $params setNumCutRows $rows
        $params setBottomLayer $m8
        $params setCutLayer $v8
        $params setTopLayer $m9
        $params setXBottomEnclosure 0
        $params setYBottomEnclosure 0
        $params setXTopEnclosure 0
        $params setYTopEnclosure 20
        set via [odb::dbVia_create [block] pll_via_${columns}x$rows]
        if {$via eq "NULL"} {
            set via [[block] findVia pll_via_${columns}x$rows]
        } else {
            $via setViaGenerateRule [$tech findViaGenerateRule M9_M8]
            $via setViaParams $params
        }
        odb::dbSBox_create $swire $via [expr {$x + $strap / 2}] [expr {($y0 + $y1) / 2}] STRIPE
        incr vias
    }
    incr index
}
puts "pdn: $index PLL straps on M9, $vias via arrays to its M8 pins"

# BUMPS
# Feed points for the drop analysis: one bump every 40 um, VDD and VSS alternating, and the
# PLL's own VDDPLL and VSSPLL bumps over its straps. A bump feeds the M9 straps of its net
# under its pad every 2 um, so that the feed is as wide as the pad.
proc pad_points {net_name x y} {
    global bump_pad
    set net [[block] findNet $net_name]
    set half [dbu [expr {$bump_pad / 2.0}]]
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            if {abs($centre - $x) >= $half || [$box yMax] < $y - $half || [$box yMin] > $y + $half} continue
            foreach offset {-6.0 -4.0 -2.0 0.0 2.0 4.0 6.0} {
                set point_y [expr {$y + [dbu $offset]}]
                if {$point_y > [$box yMin] && $point_y < [$box yMax]} {
                    lappend points [format {["M9", %.3f, %.3f]} [microns $centre] [microns $point_y]]
                }
            }
        }
    }
    return $points
}

set sources {VDD {} VSS {} VDDPLL {} VSSPLL {}}
set die [[block] getDieArea]
for {set column 0} {$bump_x0 + $column * $bump_pitch < [microns [$die xMax]]} {incr column} {
    for {set row 0} {$bump_y0 + $row * $bump_pitch < [microns [$die yMax]]} {incr row} {
        set x [dbu [expr {$bump_x0 + $column * $bump_pitch}]]
        set y [dbu [expr {$bump_y0 + $row * $bump_pitch}]]
        set half [dbu [expr {$bump_pad / 2.0}]]
        if {$x - $half < [dbu $keep_x1] && $y - $half < [dbu $keep_y1]} continue
        set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        dict lappend sources $net {*}[pad_points $net $x $y]
    }
}
set pll_centre [expr {([$pll_box xMin] + [$pll_box xMax]) / 2}]
dict lappend sources VDDPLL {*}[pad_points VDDPLL $pll_centre [expr {[$pll_box yMin] + [dbu 12.0]}]]
dict lappend sources VSSPLL {*}[pad_points VSSPLL $pll_centre [expr {[$pll_box yMin] + [dbu 28.0]}]]

set toml [open $tile_dir/power_sources.toml w]
puts $toml "# Generated by flow/tile/pdn.tcl from the tile grid: bump feed points on M9, 40 um pitch."
puts $toml "\[power\]"
dict for {net points} $sources {
    if {![llength $points]} {
        error "pdn: no feed point found for $net"
    }
    puts $toml "sources.$net = \[[join $points {, }]\]"
    puts "pdn: [llength $points] feed points on $net"
}
close $toml
