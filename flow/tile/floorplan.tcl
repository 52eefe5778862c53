source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/tile/setup.tcl
source flow/tile/regions.tcl
source flow/scan/swap.tcl

read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_views SS
read_liberty $slice_lib
if {$pll_lib ne ""} {
    read_liberty $pll_lib
}
read_verilog $tile_netlist
link_design $design
read_sdc $tile_sdc
set_layout_dont_use

# OUTLINE
# The slice outline comes from its abstract. Width: two slices, the spine and the two edge
# insets. Height: the south strip, two slices, the channel between them and the core margin.
set slices {}
foreach corner {sw nw se ne} {
    set inst [[block] findInst u_slice_$corner]
    if {$inst eq "NULL"} {
        error "floorplan: no slice instance u_slice_$corner"
    }
    dict set slices $corner $inst
}
lassign [macro_size [dict get $slices sw]] slice_width slice_height
set die_width [expr {2 * $edge_inset + 2 * $slice_width + $spine_width}]
set die_height [expr {$south_strip + 2 * $slice_height + $channel_width + $core_margin}]
set die_width [snap $die_width $macro_grid_x]
set die_height [snap $die_height $macro_grid_y]
puts [format "floorplan: slice %.2f x %.2f um, tile %.2f x %.2f um, aspect %.3f" \
    $slice_width $slice_height $die_width $die_height [expr {$die_width / $die_height}]]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

swap_scan_flops scan_en

# SLICES
# R0 in the southwest, mirrored into the other three corners, so every slice's port band
# faces the spine centre and the four clock branches are equal.
set west_x [snap $edge_inset $macro_grid_x]
set spine_x0 [expr {$west_x + $slice_width}]
set spine_x1 [expr {$spine_x0 + $spine_width}]

# The slice's pins lie on its own M4 and M6 tracks, which are the tile's. The south slices stand
# on a multiple of both pitches, so their pins meet the tile's tracks. A slice flipped north to
# south can meet the tracks of one layer only: the north slices stand so that their M4 pins do,
# no more than the channel width above the south slices, and their M6 pins get tracks of their own.
proc track_grid {layer_name} {
    set grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    lassign [$grid getGridY] first second
    list $first [expr {$second - $first}]
}
lassign [track_grid M4] m4_offset m4_pitch
lassign [track_grid M6] m6_offset m6_pitch
set pin_grid $m6_pitch
while {$pin_grid % $m4_pitch} { incr pin_grid $m6_pitch }
set slice_dbu [dbu $slice_height]
set south_dbu [expr {int(ceil([dbu $south_strip] / double($pin_grid))) * $pin_grid}]
set north_top [expr {$south_dbu + 2 * $slice_dbu + [dbu $channel_width]}]
set north_top [expr {($north_top - 2 * $m4_offset) / $m4_pitch * $m4_pitch + 2 * $m4_offset}]

# The north slices' M6 pins then lie a multiple of 16 nm off the tile's M6 tracks. At 8 nm the
# router found no access to 143 of them, so the north slices step down by the M4 pitch until their
# M6 pins lie at least a quarter pitch from the tile's tracks.
set m6_pin_centre ""
foreach mterm [[[dict get $slices nw] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M6"} {
                set m6_pin_centre [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
if {$m6_pin_centre eq ""} {
    error "floorplan: the slice has no M6 pins"
}
proc m6_track_distance {top} {
    global m6_pin_centre m6_offset m6_pitch
    set off [expr {($top - $m6_pin_centre - $m6_offset) % $m6_pitch}]
    expr {min($off, $m6_pitch - $off)}
}
while {[m6_track_distance $north_top] < $m6_pitch / 4} {
    set north_top [expr {$north_top - $m4_pitch}]
}
set south_y [microns $south_dbu]
set north_y [microns [expr {$north_top - $slice_dbu}]]
set channel_y [expr {($south_y + $slice_height + $north_y) / 2.0}]
foreach {corner x y orientation} [list sw $west_x $south_y R0 nw $west_x $north_y MX \
                                       se $spine_x1 $south_y MY ne $spine_x1 $north_y R180] {
    set inst [dict get $slices $corner]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Signal pin centres of an instance on one layer, in die coordinates.
proc pin_centres {inst layer_name} {
    set centres {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                set rect [$box getBox]
                [$inst getTransform] apply $rect
                lappend centres [expr {([$rect yMin] + [$rect yMax]) / 2}]
            }
        }
    }
    return $centres
}

# M6 tracks at the north slices' M6 pins, over the span of those pins only.
set north_pins [lsort -integer -unique [pin_centres [dict get $slices nw] M6]]
set first [lindex $north_pins 0]
set last [lindex $north_pins end]
if {($first - $m6_offset) % $m6_pitch} {
    set m6_grid [[block] findTrackGrid [[[ord::get_db] getTech] findLayer M6]]
    $m6_grid addGridPatternY $first [expr {($last - $first) / $m6_pitch + 1}] $m6_pitch
}

# Every signal pin of every slice on a track of its layer, or the router can't reach it.
foreach inst [dict values $slices] {
    foreach layer_name {M4 M6} {
        set tracks [lsort -integer [[[block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]] getGridY]]
        set off 0
        foreach y [pin_centres $inst $layer_name] {
            if {[lsearch -integer -sorted $tracks $y] < 0} { incr off }
        }
        if {$off} {
            error "floorplan: $off $layer_name pins of [$inst getName] lie off the tracks"
        }
    }
}
puts [format "floorplan: slices at y %.3f and %.3f um, channel %.3f um" $south_y $north_y \
    [expr {$north_y - $south_y - $slice_height}]]

# The slices' port band, from the pins of the abstract (R0 frame: distance below the slice top).
set band_depth 0.0
foreach mterm [[[dict get $slices sw] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set bbox [$mterm getBBox]
    set depth [expr {$slice_height - [microns [$bbox yMin]]}]
    set band_depth [expr {max($band_depth, $depth)}]
}
set band_low [expr {$south_y + $slice_height - $band_depth - $port_band_clearance}]
set band_high [expr {$north_y + $band_depth + $port_band_clearance}]
puts [format "floorplan: slice ports between y %.1f and %.1f um" $band_low $band_high]

# SPINE SRAMS
# Neighbor lists south of the port band, position cache north of it, each pair against the
# spine's sides with its pin edge (the west edge at R0) facing the middle column.
proc spine_pair {srams top_edge y} {
    global spine_x0 spine_x1 macro_grid_x macro_grid_y spine_macro_gap
    if {[llength $srams] != 2} {
        error "floorplan: expected two spine SRAMs, found [llength $srams]"
    }
    lassign $srams west east
    lassign [macro_size $west] width height
    if {$top_edge} {
        set y [expr {floor(($y - $height) / $macro_grid_y) * $macro_grid_y}]
    } else {
        set y [snap $y $macro_grid_y]
    }
    set east_x [expr {floor(($spine_x1 - $width - $spine_macro_gap) / $macro_grid_x) * $macro_grid_x}]
    place_macro -macro_name [$west getName] -location [list [snap [expr {$spine_x0 + $spine_macro_gap}] $macro_grid_x] $y] \
        -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}
spine_pair [find_srams fakeram7_2048x39 *] 1 $band_low
spine_pair [find_srams fakeram7_256x256 *] 0 $band_high

# PLL AND ITS KEEP-OUT
# No cells in the keep-out, and no routing on M1 to M7 but the PLL's own nets, which leave
# its north side through a slot above its pins. The slot ends at the PLL, so no other net
# passes through it.
set pll [[block] findInst u_pll]
if {$pll eq "NULL"} {
    error "floorplan: no PLL instance u_pll"
}
# The PLL's pins sit on the M5 tracks when its origin is on the 0.048 um M5 pitch.
set pll_x [snap $pll_inset 0.048]
set pll_y $pll_inset
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0 -exact
$pll setPlacementStatus FIRM
lassign [macro_size $pll] pll_width pll_height
set keep_x0 [expr {$pll_x - $pll_keepout}]
set keep_y0 [expr {$pll_y - $pll_keepout}]
set keep_x1 [expr {$pll_x + $pll_width + $pll_keepout}]
set keep_y1 [expr {$pll_y + $pll_height + $pll_keepout}]
set pll_x1 [expr {$pll_x + $pll_width}]
set pll_y1 [expr {$pll_y + $pll_height}]
block_strip $keep_x0 $keep_y0 $keep_x1 $keep_y1

# Rows that reach into the keep-out are cut back to its east edge, so no tap lands there.
set keep_dbu_x1 [dbu $keep_x1]
set keep_dbu_y1 [dbu $keep_y1]
foreach row [[block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keep_dbu_y1 || [$box xMin] >= $keep_dbu_x1} continue
    set site [$row getSite]
    set site_width [$site getWidth]
    set first [expr {int(ceil(double($keep_dbu_x1 - [$box xMin]) / $site_width))}]
    set count [expr {[$row getSiteCount] - $first}]
    set name [$row getName]
    set x [expr {[$box xMin] + $first * $site_width}]
    set y [$box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create [block] $name $site $x $y $orient HORIZONTAL $count $site_width
}

# Routing blockages on M1 to M7 around the PLL, open only above its signal pins.
set slot_x0 $pll_x1
set slot_x1 $pll_x
foreach mterm [[$pll getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set bbox [$mterm getBBox]
    set slot_x0 [expr {min($slot_x0, $pll_x + [microns [$bbox xMin]] - 1.0)}]
    set slot_x1 [expr {max($slot_x1, $pll_x + [microns [$bbox xMax]] + 1.0)}]
}
set keepout_rects [list \
    [list $keep_x0 $keep_y0 $pll_x $keep_y1] \
    [list $pll_x $keep_y0 $pll_x1 $pll_y] \
    [list $pll_x1 $keep_y0 $keep_x1 $keep_y1] \
    [list $pll_x $pll_y1 $slot_x0 $keep_y1] \
    [list $slot_x1 $pll_y1 $pll_x1 $keep_y1]]
foreach level {1 2 3 4 5 6 7} {
    set layer [[[ord::get_db] getTech] findLayer M$level]
    foreach rect $keepout_rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
        odb::dbObstruction_create [block] $layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    }
}
puts [format "floorplan: PLL keep-out to %.1f, %.1f um, pin slot %.2f to %.2f um" $keep_x1 $keep_y1 $slot_x0 $slot_x1]

# TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2.0 -halo_width_y 2.0

# REGIONS
# The ring stations stand where the ring passes: the north one at the spine's north end above the
# position cache, by the ring's north pins, and the south one in the middle column of the south
# strip, under the ring's south pins. Left to the placer, the north station went to the south strip
# beside the south one, so the ring's first segment ran the whole height of the tile. A region binds
# only its own cells.
set position_top 0.0
set list_inner_x0 $spine_x1
set list_inner_x1 $spine_x0
foreach inst [find_srams fakeram7_256x256 *] {
    set position_top [expr {max($position_top, [microns [[$inst getBBox] yMax]])}]
}
foreach inst [find_srams fakeram7_2048x39 *] {
    set box [$inst getBBox]
    if {[microns [$box xMin]] < ($spine_x0 + $spine_x1) / 2.0} {
        set list_inner_x0 [microns [$box xMax]]
    } else {
        set list_inner_x1 [microns [$box xMin]]
    }
}
bind_region ring_north u_ring_north.* $spine_x0 [expr {$position_top + $ring_north_clearance}] \
    $spine_x1 [expr {$die_height - $core_margin}]
bind_region ring_south u_ring_south.* [expr {$list_inner_x0 + $region_clearance}] $core_margin \
    [expr {$list_inner_x1 - $region_clearance}] [expr {$south_y - $region_clearance}]

# The atom port's register, frame gate and ready flop stand in the west channel at the pins, so
# the atom inputs reach only flops there. The flop that takes the force port's done is left to
# the placer, between the east and west edges. The atom FIFO stands in the middle column between
# the neighbor lists, just south of the port band: the 1.0 layout put it at the west channel's
# mouth, where the west slices' port wires enter the spine, and overflowed there.
bind_region atom_port u_atom_port.* $core_margin [expr {$south_y + $slice_height}] \
    [expr {$core_margin + $atom_port_length}] $north_y u_atom_port.done_seen*
set mouth [odb::dbBlockage_create [block] [dbu [expr {$spine_x0 - $west_mouth_length}]] [dbu [expr {$south_y + $slice_height}]] \
    [dbu $spine_x0] [dbu $north_y]]
$mouth setSoft
bind_region atom_fifo u_atom_fifo.* [expr {$list_inner_x0 + $region_clearance}] \
    [expr {$band_low - $atom_fifo_drop - $atom_fifo_height}] [expr {$list_inner_x1 - $region_clearance}] \
    [expr {$band_low - $atom_fifo_drop}]

# The first stretch of the east channel is kept free of cells as well. With the force FIFO in the
# spine, the placer moved the distributor's feed registers there, and global routing overflowed
# every gcell edge across the channel's mouth.
set east_mouth [odb::dbBlockage_create [block] [dbu $spine_x1] [dbu [expr {$south_y + $slice_height}]] \
    [dbu [expr {$spine_x1 + $east_mouth_length}]] [dbu $north_y]]
$east_mouth setSoft

# The force FIFO stands in the spine's middle column across the channels, through the east one of
# which its read side reaches the force pins, and the spine's outer strips stay free for the slices'
# port wiring. Left to the placer, its 16 entries spread from the south strip into the east channel,
# and force_out_ready missed the fabric period by 350 ps at placement. Centred on the channels, the
# region left the atom stream's wires too few tracks at the west channel's mouth.
bind_region force_fifo u_force_fifo.* [expr {$list_inner_x0 + $region_clearance}] \
    [expr {$channel_y - $force_fifo_south}] [expr {$list_inner_x1 - $region_clearance}] \
    [expr {$channel_y - $force_fifo_south + $force_fifo_height}]

# BYPASS MUX
# The bypass mux stands just north of the keep-out, above the PLL's clock pin, where the
# clock trunk starts.
set clock_net [[$pll findITerm clk_out] getNet]
set clock_pin [[[$pll getMaster] findMTerm clk_out] getBBox]
set mux_x [expr {$pll_x + [microns [$clock_pin xMin]]}]
set mux_y [dbu [expr {ceil($keep_y1 / 0.27) * 0.27}]]
set mux_row ""
foreach row [[block] getRows] {
    if {[lindex [$row getOrigin] 1] == $mux_y} {
        set mux_row $row
        break
    }
}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $pll} continue
    $inst setOrient [$mux_row getOrient]
    $inst setLocation [dbu [expr {floor($mux_x / 0.054) * 0.054}]] $mux_y
    $inst setPlacementStatus FIRM
    puts [format "floorplan: bypass mux %s at %.2f, %.2f um" [$inst getName] $mux_x [microns $mux_y]]
}

# POWER GRID
source flow/lib/pdn.tcl
source flow/tile/pdn.tcl

# PINS
# A row of pins along one edge, centred on a point, alternating over the given layers.
proc pin_row {names edge centre layers tracks} {
    global die_width die_height
    set tech [[ord::get_db] getTech]
    set count [llength $names]
    set per_layer [expr {($count + [llength $layers] - 1) / [llength $layers]}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set slot [expr {$index / [llength $layers]}]
        set pitch [microns [[$tech findLayer $layer] getPitch]]
        set offset [expr {($slot - ($per_layer - 1) / 2.0) * $tracks * $pitch}]
        set along [expr {$centre + $offset}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_width $along] }
            south { set location [list $along 0] }
            north { set location [list $along $die_height] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits $name\[$bit\]
    }
    return $bits
}

# Atom stream on the west edge and force stream on the east, centred on the east-west channels.
set stream_layers {M4 M6}
pin_row [list atom_in_valid {*}[bus atom_in_data 256] atom_in_ready] west $channel_y $stream_layers $ring_pin_tracks
pin_row [list force_out_valid {*}[bus force_out_data 256] force_out_ready] east $channel_y $stream_layers $ring_pin_tracks

# Ring in on the north edge and out on the south edge over the spine, on M7.
set spine_centre [expr {($spine_x0 + $spine_x1) / 2.0}]
pin_row [list {*}[bus ring_in_data 512] ring_in_valid] north $spine_centre M7 $ring_pin_tracks
pin_row [list {*}[bus ring_out_data 512] ring_out_valid] south $spine_centre M7 $ring_pin_tracks

# Fabric clock and resets on the north edge, at the spine centre, on M5.
pin_row {fabric_rst_n fabric_clk ring_rst_n} north $spine_centre M5 10

# South edge, west of the spine: the PLL reference nearest the PLL, then core reset, test
# controls, APB and the scan ports of the west slices and the top; east of the spine the
# scan ports of the east slices.
set south_west {pll_ref_clk core_rst_n test_mode scan_en apb_pclk apb_presetn apb_psel apb_penable apb_pwrite}
lappend south_west {*}[bus apb_paddr 12] {*}[bus apb_pwdata 32] {*}[bus apb_prdata 32] apb_pready apb_pslverr
set south_east {}
for {set chain 0} {$chain < 40} {incr chain} {
    if {$chain >= 16 && $chain < 32} {
        lappend south_east scan_in\[$chain\] scan_out\[$chain\]
    } else {
        lappend south_west scan_in\[$chain\] scan_out\[$chain\]
    }
}
set south_pitch [expr {10 * 0.048}]
set west_start [expr {$keep_x1 + 4.0}]
pin_row $south_west south [expr {$west_start + ([llength $south_west] - 1) * $south_pitch / 2.0}] M5 10
pin_row $south_east south [expr {($spine_x1 + $die_width) / 2.0}] M5 10

report_to $tile_dir/reports/2_floorplan.txt {
    report_design_area
}
save_stage $tile_dir 2_floorplan
