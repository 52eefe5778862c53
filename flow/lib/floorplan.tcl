# AREA
proc block {} { ord::get_db_block }
proc dbu {microns} { ord::microns_to_dbu $microns }
proc microns {dbu} { ord::dbu_to_microns $dbu }

# Standard-cell and macro area of the netlist as it stands, in um2.
proc netlist_area {} {
    set cells 0.0
    set macros 0.0
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }

# Core width and height for a target utilization, with height = width + offset.
proc core_size {area utilization offset row_height site_width} {
    set core [expr {$area / $utilization}]
    set width [expr {(-$offset + sqrt($offset * $offset + 4.0 * $core)) / 2.0}]
    set width [snap $width [expr {$site_width * 10}]]
    set height [snap [expr {$core / $width}] $row_height]
    return [list $width $height]
}

# MACROS
proc find_srams {master_pattern name_pattern} {
    set found {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {![string match $master_pattern [[$inst getMaster] getName]]} continue
        if {![string match $name_pattern [$inst getName]]} continue
        lappend found $inst
    }
    set names {}
    foreach inst $found { lappend names [$inst getName] $inst }
    set sorted {}
    foreach name [lsort -dictionary [dict keys $names]] { lappend sorted [dict get $names $name] }
    return $sorted
}

proc macro_size {inst} {
    set master [$inst getMaster]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}

# Stacks macros upwards from y in one column at x; returns the top of the stack.
proc stack_macros {insts x y orientation} {
    foreach inst $insts {
        lassign [macro_size $inst] width height
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set y [expr {$y + $height}]
    }
    return $y
}

proc stack_height {insts} {
    set height 0.0
    foreach inst $insts {
        set height [expr {$height + [lindex [macro_size $inst] 1]}]
    }
    return $height
}

proc column_width {insts} {
    set width 0.0
    foreach inst $insts {
        set width [expr {max($width, [lindex [macro_size $inst] 0])}]
    }
    return $width
}

# Placement blockage over the rows beside a macro column, so that no cell is trapped in a gap
# narrower than the tap rule can serve.
proc block_strip {x0 y0 x1 y1} {
    odb::dbBlockage_create [block] [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
}
