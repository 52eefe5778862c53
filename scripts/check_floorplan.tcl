# openroad -no_init -exit scripts/check_floorplan.tcl, with CHECK_LEVEL=slice or tile, CHECK_DEF
# (placed layout) and CHECK_LANES (the configuration's lane count), and at the tile SLICE_LEF (the
# slice abstract it was laid out with), CHECK_SLICE_NETLIST (that slice's netlist) and SLICE_CHAINS
# (the stitched slice's chain lengths, empty with the planned views). Optional: PLL_LEF, CHECK_BREAK
# (a fault planted in the loaded layout, which the check must catch).

set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : ""}]
set planted [expr {[info exists ::env(CHECK_BREAK)] ? $::env(CHECK_BREAK) : ""}]
set check_name check_floorplan
source [file join [file dirname [info script]] check_lib.tcl]
source [file join [file dirname [info script]] lanes.tcl]
set lanes_built [built_lanes CHECK_LANES]

proc setting {file name} {
    set text [read [open [need_file $file]]]
    if {![regexp -line "^set $name (\\S+)" $text -> value]} {
        cannot_run "$file sets no $name"
    }
    return $value
}

# TARGETS
# The specification's figures: slice utilization, channel width, tile aspect, PLL keep-out and
# inset, scan chains per level, and the signal and supply layers of each level.
set utilization_target 63.0
set utilization_tolerance 2.0
set channel_limit 12.0
set aspect_limit 0.10
set keepout 8.0
set pll_inset 8.0
set slice_chains 8
set tile_chains 40
set first_top_chain 32
set slice_top_layer M6
set tile_top_layer M7
set supply_layers {M8 M9}
set orientations {u_slice_sw R0 u_slice_nw MX u_slice_se MY u_slice_ne R180}
set atom_port_distance 65.0

# VIEWS
if {$level ni {slice tile}} {
    cannot_run "CHECK_LEVEL must be slice or tile"
}
if {![info exists ::env(FLOW_HOME)]} {
    cannot_run "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
    read_lef [need_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach master {fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
    read_lef [need_file $platform/lef/$master.lef]
}
if {$level eq "tile"} {
    set slice_lef [need_file [required SLICE_LEF]]
    set slice_netlist [need_file [required CHECK_SLICE_NETLIST]]
    if {![info exists ::env(SLICE_CHAINS)]} {
        cannot_run "SLICE_CHAINS is not set (empty with the planned views)"
    }
    set chains_file $::env(SLICE_CHAINS)
    read_lef $slice_lef
    read_lef [need_file [expr {[info exists ::env(PLL_LEF)] ? $::env(PLL_LEF) : "views/pll/tile_pll.lef"}]]
}
set def [required CHECK_DEF]
read_def [need_file $def]
puts "check_floorplan: $level from $def"
puts "measured: $level $def[expr {$level eq "tile" ? ", $slice_lef, $slice_netlist, [expr {$chains_file eq "" ? "planned chains" : $chains_file}]" : ""}]"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }
set die [$block getDieArea]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        cannot_run "no instance $name"
    }
    return $inst
}

proc layer_number {layer} {
    if {![regexp {^M(\d+)$} [$layer getName] -> number]} { return 0 }
    return $number
}

# The edge that a port lies on: west, east, south, north or inside.
proc port_edge {bterm} {
    global die
    set box [$bterm getBBox]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

# The sinks of a net, looking through buffers and inverters that repair or the scan-enable tree put in.
proc sinks {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend found {*}[sinks [$out getNet]]
                }
            }
        } else {
            lappend found [list pin $iterm]
        }
    }
    return $found
}

# Follows a chain from its scan_in port; returns {flops end}, where end is the port or macro pin
# that the chain reaches, or "" if it breaks.
proc trace_chain {index} {
    global block
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list 0 ""] }
    set net [$bterm getNet]
    set flops 0
    set seen {}
    while {1} {
        set next ""
        foreach sink [sinks $net] {
            lassign $sink kind object
            if {$kind eq "port"} {
                if {[$object getName] eq "scan_out\[$index\]"} { return [list $flops [$object getName]] }
                continue
            }
            set inst [$object getInst]
            set pin [[$object getMTerm] getName]
            if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                return [list $flops "[$inst getName]/$pin"]
            }
            if {$pin eq "SI"} { set next $inst }
        }
        if {$next eq "" || [dict exists $seen [$next getName]]} { return [list $flops ""] }
        dict set seen [$next getName] 1
        incr flops
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $flops ""] }
    }
}

# Whether the chain leaving a slice's scan_out pin reaches the tile port.
proc reaches_port {inst pin port} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach sink [sinks $net] {
        lassign $sink kind object
        if {$kind eq "port" && [$object getName] eq $port} { return 1 }
    }
    return 0
}

proc scan_flop_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# FAULTS TO PLANT
switch $planted {
    "" {}
    orientation {
        if {$level ne "tile"} { cannot_run "the orientation fault is planted in the tile" }
        set inst [find_inst u_slice_nw]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
    keepout {
        if {$level ne "tile"} { cannot_run "the keep-out fault is planted in the tile" }
        set pll_box [[find_inst u_pll] getBBox]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
            $inst setLocation [expr {[$pll_box xMax] + [dbu 2.0]}] [$pll_box yMin]
            break
        }
    }
    port {
        set bterm [$block findBTerm [expr {$level eq "tile" ? "atom_in_valid" : "feed_valid"}]]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set width [expr {[$box xMax] - [$box xMin]}]
                set height [expr {[$box yMax] - [$box yMin]}]
                set layer [$box getTechLayer]
                odb::dbBox_destroy $box
                odb::dbBox_create $bpin $layer [expr {[$die xMax] / 2}] [$die yMin] \
                    [expr {[$die xMax] / 2 + $width}] [expr {[$die yMin] + $height}]
            }
        }
    }
    chain {
        set net [[$block findBTerm "scan_in\[[expr {$level eq "tile" ? 33 : 3}]\]"] getNet]
        foreach sink [sinks $net] {
            lassign $sink kind object
            if {$kind eq "pin"} { $object disconnect }
        }
    }
    atom_port - atom_fifo {
        if {$level ne "tile"} { cannot_run "the $planted fault is planted in the tile" }
        set centre [[find_inst u_slice_ne] getBBox]
        foreach inst [$block getInsts] {
            if {[string match u_${planted}.* [$inst getName]] && ![string match *done_seen* [$inst getName]]} {
                $inst setLocation [expr {[$centre xMin] - [dbu 40.0]}] [expr {[$centre yMin] + [dbu 20.0]}]
                break
            }
        }
    }
    length {
        # Chain 32 runs on through the flops of chain 33, as a stitch that misses a cut leaves it.
        if {$level ne "tile"} { cannot_run "the length fault is planted in the tile" }
        set port [$block findBTerm "scan_out\[32\]"]
        set end [$port getNet]
        foreach sink [sinks [[$block findBTerm "scan_in\[33\]"] getNet]] {
            lassign $sink kind object
            if {$kind eq "pin"} { $object connect $end }
        }
        $port disconnect
    }
    lanes {
        # A cell of lane 0 renamed into one lane more than the slice has.
        if {$level ne "slice"} { cannot_run "the lane fault is planted in the slice" }
        set extra [expr {[tcl::mathfunc::max -1 {*}[block_lanes $block]] + 1}]
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[regsub {g_lane(\\?)\[0(\\?)\]} $name "g_lane\\1\[$extra\\2\]" renamed]} {
                $inst rename $renamed
                break
            }
        }
    }
    default {
        cannot_run "unknown fault $planted (orientation, keepout, port, chain, length, lanes, atom_port, atom_fifo)"
    }
}

# LANES
# The placed slice counts its lanes in its instance names, and the tile those of the slice whose
# abstract it holds, whose outline its die must be. A layout of another lane count is not measured.
if {$level eq "slice"} {
    set lanes [block_lanes $block]
    set lanes_source "the placed slice"
} else {
    set lanes [netlist_lanes $slice_netlist]
    set lanes_source $slice_netlist
}
if {[llength $lanes] != $lanes_built} {
    check lanes 0 "[llength $lanes] triplet lanes in $lanes_source ([join $lanes {, }]), the configuration has $lanes_built"
    finish
}
check lanes 1 "[llength $lanes] triplet lanes in $lanes_source ([join $lanes {, }]), as the configuration"
if {$level eq "tile"} {
    set master [[ord::get_db] findMaster force_slice]
    if {$master eq "NULL"} { cannot_run "$slice_lef has no force_slice" }
    lassign [outline_fits [um [$die dx]] [um [$die dy]] [um [$master getWidth]] [um [$master getHeight]]] fits text
    check lanes $fits "$def against $slice_lef: $text"
    if {!$fits} { finish }
}

# SLICE
if {$level eq "slice"} {
    # Utilization: cells, taps and macros over the core, before the clock tree.
    set core [$block getCoreArea]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
    check utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.2f%% of the core (%.0f x %.0f um), target %.0f%% within %.0f points" $utilization \
            [um [$core dx]] [um [$core dy]] $utilization_target $utilization_tolerance]

    # Ports: all on the east edge, in the third nearest the tile centre (the north third at R0).
    set outside {}
    set third [expr {[$die yMin] + 2 * ([$die yMax] - [$die yMin]) / 3}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[port_edge $bterm] ne "east" || [[$bterm getBBox] yMin] < $third} {
            lappend outside [$bterm getName]
        }
    }
    check ports [expr {[llength $outside] == 0}] \
        [expr {[llength $outside] ? "off the north third of the east edge: [lrange $outside 0 4]" : "all on the north third of the east edge"}]

    # Scan chains.
    set chained 0
    set broken {}
    for {set chain 0} {$chain < $slice_chains} {incr chain} {
        lassign [trace_chain $chain] flops end
        if {$end ne "scan_out\[$chain\]"} { lappend broken $chain }
        incr chained $flops
    }
    set total [scan_flop_count]
    check scan_chains [expr {[llength $broken] == 0 && $chained == $total && $total > 0}] \
        "$slice_chains chains, $chained of $total scan flops on them[expr {[llength $broken] ? ", broken: $broken" : ""}]"

    # The slice grid ends on M6, where the tile lands on it.
    set highest 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { cannot_run "no $name net" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} { set highest [expr {max($highest, [layer_number [$box getTechLayer]])}] }
            }
        }
    }
    check supply_layers [expr {$highest == 6}] "the supply grid ends on M$highest"

    set top_layer $slice_top_layer
    set setting [setting flow/slice/setup.tcl top_layer]
    check routing_setting [expr {$setting eq $top_layer}] "the slice flow routes up to $setting, the specification $top_layer"
}

# TILE
if {$level eq "tile"} {
    set die_width [um [expr {[$die xMax] - [$die xMin]}]]
    set die_height [um [expr {[$die yMax] - [$die yMin]}]]
    set mid_x [expr {([$die xMin] + [$die xMax]) / 2}]
    set mid_y [expr {([$die yMin] + [$die yMax]) / 2}]

    # Aspect.
    set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
    check aspect [expr {$aspect <= 1.0 + $aspect_limit}] \
        [format "%.2f x %.2f um, %.1f%% from square (limit %.0f%%)" $die_width $die_height [expr {100 * ($aspect - 1)}] [expr {100 * $aspect_limit}]]

    # Slices: orientation and corner.
    foreach {name orientation} $orientations {
        set inst [find_inst $name]
        set box [$inst getBBox]
        set corner [expr {([$box yMin] + [$box yMax]) / 2 < $mid_y ? "s" : "n"}][expr {([$box xMin] + [$box xMax]) / 2 < $mid_x ? "w" : "e"}]
        set wanted [string range $name end-1 end]
        check "orientation $name" [expr {[$inst getOrient] eq $orientation && $corner eq $wanted}] \
            "[$inst getOrient] in the $corner corner, planned $orientation in the $wanted corner"
    }

    # East-west channels between north and south slices.
    foreach {south north} {u_slice_sw u_slice_nw u_slice_se u_slice_ne} {
        set gap [um [expr {[[[find_inst $north] getBBox] yMin] - [[[find_inst $south] getBBox] yMax]}]]
        check "channel $south $north" [expr {$gap > 0 && $gap <= $channel_limit}] [format "%.2f um (limit %.0f)" $gap $channel_limit]
    }

    # PLL: southwest corner, inset, keep-out inside the die.
    set pll [find_inst u_pll]
    set pll_box [$pll getBBox]
    set inset_x [um [expr {[$pll_box xMin] - [$die xMin]}]]
    set inset_y [um [expr {[$pll_box yMin] - [$die yMin]}]]
    check pll_corner [expr {$inset_x >= $pll_inset && $inset_y >= $pll_inset && $inset_x < $pll_inset + 1 && $inset_y < $pll_inset + 1}] \
        [format "inset %.3f, %.3f um from the southwest corner (planned %.0f)" $inset_x $inset_y $pll_inset]
    set k [dbu $keepout]
    set keep_x0 [expr {[$pll_box xMin] - $k}]
    set keep_y0 [expr {[$pll_box yMin] - $k}]
    set keep_x1 [expr {[$pll_box xMax] + $k}]
    set keep_y1 [expr {[$pll_box yMax] + $k}]

    # No cells in the keep-out.
    set intruders {}
    foreach inst [$block getInsts] {
        if {$inst eq $pll} continue
        set box [$inst getBBox]
        if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
            lappend intruders [$inst getName]
        }
    }
    check pll_keepout_cells [expr {[llength $intruders] == 0}] \
        [expr {[llength $intruders] ? "[llength $intruders] cells in the keep-out: [lrange $intruders 0 2]" : "no cells within $keepout um of the PLL"}]

    # Routing blockages on M1 to M7 over the keep-out ring, open only in the slot above the PLL's
    # signal pins. Sampled every 0.5 um.
    set slot_x0 [$pll_box xMax]
    set slot_x1 [$pll_box xMin]
    foreach mterm [[$pll getMaster] getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getBBox]
        set slot_x0 [expr {min($slot_x0, [$pll_box xMin] + [$pin xMin] - [dbu 1.0])}]
        set slot_x1 [expr {max($slot_x1, [$pll_box xMin] + [$pin xMax] + [dbu 1.0])}]
    }
    set step [dbu 0.5]
    foreach level_number {1 2 3 4 5 6 7} {
        set layer [$tech findLayer M$level_number]
        set rects {}
        foreach obstruction [$block getObstructions] {
            set box [$obstruction getBBox]
            if {[$box getTechLayer] eq $layer} {
                lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set open 0
        for {set x [expr {$keep_x0 + $step / 2}]} {$x < $keep_x1} {incr x $step} {
            for {set y [expr {$keep_y0 + $step / 2}]} {$y < $keep_y1} {incr y $step} {
                if {$x > [$pll_box xMin] && $x < [$pll_box xMax] && $y > [$pll_box yMin] && $y < [$pll_box yMax]} continue
                if {$x > $slot_x0 && $x < $slot_x1 && $y > [$pll_box yMax]} continue
                set covered 0
                foreach rect $rects {
                    lassign $rect x0 y0 x1 y1
                    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { set covered 1; break }
                }
                if {!$covered} { incr open }
            }
        }
        check "pll_keepout_M$level_number" [expr {$open == 0}] \
            [expr {$open ? "$open sample points of the keep-out ring are open to routing" : "blocked around the PLL but for the pin slot"}]
    }

    # The PLL's supply stays apart: no core supply shape in the keep-out, and VDDPLL and VSSPLL
    # on straps of their own over the PLL.
    set crossing {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { cannot_run "no $name net" }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box xMax] > $keep_x0 && [$box xMin] < $keep_x1 && [$box yMax] > $keep_y0 && [$box yMin] < $keep_y1} {
                    lappend crossing $name
                }
            }
        }
    }
    check pll_core_grid_apart [expr {[llength $crossing] == 0}] \
        [expr {[llength $crossing] ? "[llength $crossing] core supply shapes in the keep-out" : "no core supply shape within $keepout um of the PLL"}]
    foreach name {VDDPLL VSSPLL} {
        set net [$block findNet $name]
        set straps 0
        set stray 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box xMin] < [$pll_box xMin] || [$box xMax] > [$pll_box xMax] || [$box yMin] < [$pll_box yMin] || [$box yMax] > [$pll_box yMax]} {
                        incr stray
                    } elseif {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                        incr straps
                    }
                }
            }
        }
        set joined [expr {[[$pll findITerm $name] getNet] eq $net && $net ne "NULL"}]
        check "pll_supply $name" [expr {$joined && $straps > 0 && $stray == 0}] \
            "$straps M9 straps over the PLL, $stray shapes beyond it, pin [expr {$joined ? "joined" : "not joined"}]"
    }

    # Atom port: every cell of the port's register stage, frame gate and ready flop within the stated
    # distance of the atom pins. The flop that takes the force port's done is not part of it.
    set pins_box {}
    foreach bterm [$block getBTerms] {
        if {![string match atom_in_* [$bterm getName]]} continue
        set box [$bterm getBBox]
        if {$pins_box eq ""} {
            set pins_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lassign $pins_box x0 y0 x1 y1
            set pins_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
    if {$pins_box eq ""} { cannot_run "no atom_in_* ports" }
    lassign $pins_box pin_x0 pin_y0 pin_x1 pin_y1
    set port_cells 0
    set far {}
    set farthest 0.0
    foreach inst [$block getInsts] {
        if {![string match u_atom_port.* [$inst getName]] || [string match *done_seen* [$inst getName]]} continue
        incr port_cells
        set box [$inst getBBox]
        set dx [expr {max(0, max($pin_x0 - [$box xMax], [$box xMin] - $pin_x1))}]
        set dy [expr {max(0, max($pin_y0 - [$box yMax], [$box yMin] - $pin_y1))}]
        set distance [um [expr {$dx + $dy}]]
        set farthest [expr {max($farthest, $distance)}]
        if {$distance > $atom_port_distance} { lappend far [$inst getName] }
    }
    check atom_port_at_pins [expr {$port_cells > 0 && [llength $far] == 0}] \
        [format "%d atom port cells, the farthest %.1f um from the atom pins (limit %.0f um)%s" $port_cells \
            $farthest $atom_port_distance [expr {[llength $far] ? ", beyond: [lrange $far 0 2]" : ""}]]

    # Atom FIFO: every cell in the spine's middle column between the neighbor-list SRAMs and south of
    # the slices' lowest port pin, clear of the port wires that enter the spine.
    set lists {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} { lappend lists [$inst getBBox] }
    }
    if {[llength $lists] != 2} { cannot_run "[llength $lists] neighbor-list SRAMs, expected 2" }
    lassign $lists first second
    set column_x0 [expr {min([$first xMax], [$second xMax])}]
    set column_x1 [expr {max([$first xMin], [$second xMin])}]
    set band_y ""
    set slice [find_inst u_slice_sw]
    foreach iterm [$slice getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {$band_y eq "" || [$box yMin] < $band_y} { set band_y [$box yMin] }
    }
    if {$band_y eq ""} { cannot_run "u_slice_sw has no signal pins" }
    set fifo_cells 0
    set outside {}
    foreach inst [$block getInsts] {
        if {![string match u_atom_fifo.* [$inst getName]]} continue
        incr fifo_cells
        set box [$inst getBBox]
        if {[$box xMin] < $column_x0 || [$box xMax] > $column_x1 || [$box yMax] > $band_y} {
            lappend outside [$inst getName]
        }
    }
    check atom_fifo_region [expr {$fifo_cells > 0 && [llength $outside] == 0}] \
        [format "%d of %d atom FIFO cells outside x %.1f to %.1f um, y below %.1f um%s" [llength $outside] $fifo_cells \
            [um $column_x0] [um $column_x1] [um $band_y] [expr {[llength $outside] ? ": [lrange $outside 0 2]" : ""}]]

    # Ports per edge.
    set wrong {}
    set counted 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        switch -glob $name {
            atom_in_* { set edge west }
            force_out_* { set edge east }
            ring_in_* - fabric_clk - fabric_rst_n - ring_rst_n { set edge north }
            ring_out_* - apb_* - pll_ref_clk - core_rst_n - test_mode - scan_en - scan_in* - scan_out* { set edge south }
            default { set edge unplanned }
        }
        incr counted
        if {[port_edge $bterm] ne $edge} { lappend wrong "$name ([port_edge $bterm], planned $edge)" }
    }
    check ports [expr {[llength $wrong] == 0 && $counted > 0}] \
        [expr {[llength $wrong] ? "[llength $wrong] ports off their edge: [lrange $wrong 0 3]" : "$counted ports on their planned edges"}]

    # Scan chains: 0 to 31 through the slices (sw, nw, se, ne), the rest through the top's flops.
    set broken {}
    set chained 0
    set lengths {}
    for {set chain 0} {$chain < $tile_chains} {incr chain} {
        lassign [trace_chain $chain] flops end
        if {$chain < $first_top_chain} {
            set slice [lindex {u_slice_sw u_slice_nw u_slice_se u_slice_ne} [expr {$chain / $slice_chains}]]
            set pin [expr {$chain % $slice_chains}]
            set ok [expr {$end eq "$slice/scan_in\[$pin\]" && [reaches_port [find_inst $slice] "scan_out\[$pin\]" "scan_out\[$chain\]"]}]
        } else {
            set ok [expr {$end eq "scan_out\[$chain\]" && $flops > 0}]
            incr chained $flops
            dict set lengths $chain $flops
            puts "check_floorplan: chain $chain has $flops flops"
        }
        if {!$ok} { lappend broken $chain }
    }
    set total [scan_flop_count]
    set top_chains "chains $first_top_chain to [expr {$tile_chains - 1}]"
    check scan_chains [expr {[llength $broken] == 0 && $chained == $total}] \
        "$tile_chains chains, $chained of $total top scan flops on $top_chains[expr {[llength $broken] ? ", broken: $broken" : ""}]"

    # No top chain is longer than the slice's longest, which sets the shift time of every pattern.
    # With the planned views no slice is stitched yet, so its netlist's flops are cut into equal
    # chains as the stitch cuts them. The tile flow's planned figure is the one-lane slice's, and
    # holds at no other lane count.
    if {$chains_file eq ""} {
        set flops 0
        set channel [open $slice_netlist]
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*(DFF|SDF)\w*\s} $line]} { incr flops }
        }
        close $channel
        if {$flops == 0} { cannot_run "$slice_netlist holds no flops" }
        set slice_length [expr {($flops + $slice_chains - 1) / $slice_chains}]
        set source "$flops flops of $slice_netlist on $slice_chains chains"
    } else {
        set channel [open [need_file $chains_file]]
        set figures [read $channel]
        close $channel
        if {[llength $figures] != 2 * $slice_chains || ![string is digit -strict [join $figures ""]]} {
            cannot_run "$chains_file does not give the lengths of $slice_chains slice chains"
        }
        set slice_length [tcl::mathfunc::max {*}[dict values $figures]]
        set source $chains_file
    }
    set long [dict filter $lengths script {chain flops} { expr {$flops > $slice_length} }]
    set longest [tcl::mathfunc::max {*}[dict values $lengths]]
    check scan_chain_length [expr {[dict size $long] == 0 && [dict size $lengths] > 0}] \
        "[dict size $lengths] top chains of [tcl::mathfunc::min {*}[dict values $lengths]] to $longest flops, the slice's up to $slice_length ($source)[expr {[dict size $long] ? ", longer: [join [lmap {chain flops} $long {string cat "chain $chain ($flops)"}] ", "]" : ""}]"

    # Power on M8 and M9.
    foreach layer_name $supply_layers {
        set shapes 0
        foreach name {VDD VSS} {
            foreach swire [[$block findNet $name] getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} { incr shapes }
                }
            }
        }
        check "supply_$layer_name" [expr {$shapes > 0}] "$shapes VDD and VSS straps"
    }

    set top_layer $tile_top_layer
    set setting [setting flow/tile/setup.tcl top_layer]
    check routing_setting [expr {$setting eq $top_layer}] "the tile flow routes up to $setting, the specification $top_layer"
}

# LAYERS
# No signal port or signal wire above the level's top layer.
set limit [layer_number [$tech findLayer $top_layer]]
set high {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[layer_number [$box getTechLayer]] > $limit} { lappend high [$bterm getName] }
        }
    }
}
check signal_layers [expr {[llength $high] == 0}] \
    [expr {[llength $high] ? "ports above $top_layer: [lrange $high 0 3]" : "no signal port above $top_layer"}]

finish
