# Sourced by the own checks, which define cannot_run and need_file.

# A variable that make must set.
proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
    return $::env($name)
}

# LANE COUNT
# The count built, which make passes in the variable name.
proc built_lanes {name} {
    if {![info exists ::env($name)] || ![string is integer -strict $::env($name)] || $::env($name) < 1} {
        cannot_run "$name gives no lane count"
    }
    return $::env($name)
}

# Distinct g_lane[k] indices in instance names, escaped as DEF and Verilog write them or not.
proc name_lanes {names} {
    set lanes {}
    foreach name $names {
        if {[regexp {g_lane\\?\[([0-9]+)\\?\]} $name -> lane] && $lane ni $lanes} {
            lappend lanes $lane
        }
    }
    lsort -integer $lanes
}

proc block_lanes {block} {
    name_lanes [lmap inst [$block getInsts] {$inst getName}]
}

# Instance names of a Verilog netlist, one instance a line as the flow writes them.
proc netlist_lanes {path} {
    set names {}
    set channel [open [need_file $path]]
    while {[gets $channel line] >= 0} {
        if {[string first g_lane $line] >= 0 && [regexp {^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> name]} {
            lappend names $name
        }
    }
    close $channel
    name_lanes $names
}

# The verdict, and the check ends on a lane count that differs, since its figures would then be of
# another configuration.
proc lane_guard {ok text} {
    if {$ok} {
        puts "PASS  lanes: $text"
        return
    }
    puts "FAIL  lanes: $text"
    exit 1
}

# TILE OUTLINE
# The die that flow/tile/floorplan.tcl lays around a slice abstract of width x height um: two slices,
# the spine and the edge insets wide, the south strip, two slices, the channel and the core margin high,
# each rounded up to the macro grid.
proc tile_setting {name} {
    set path flow/tile/setup.tcl
    set channel [open [need_file $path]]
    set text [read $channel]
    close $channel
    if {![regexp -line "^set $name (\[0-9.\]+)\$" $text -> value]} {
        cannot_run "$path sets no $name"
    }
    return $value
}

proc snap_up {value step} {
    expr {round(ceil($value / $step - 1e-9)) * $step}
}

proc tile_outline {width height} {
    foreach name {edge_inset spine_width south_strip channel_width core_margin macro_grid_x macro_grid_y} {
        set $name [tile_setting $name]
    }
    list [snap_up [expr {2 * $edge_inset + 2 * $width + $spine_width}] $macro_grid_x] \
        [snap_up [expr {$south_strip + 2 * $height + $channel_width + $core_margin}] $macro_grid_y]
}

# Whether a tile die of width x height um is the outline of the slice abstract, to the nanometre.
proc outline_fits {die_width die_height slice_width slice_height} {
    lassign [tile_outline $slice_width $slice_height] width height
    set ok [expr {abs($die_width - $width) < 0.0005 && abs($die_height - $height) < 0.0005}]
    list $ok [format "die %.3f x %.3f um, the outline of a %.3f x %.3f um slice is %.3f x %.3f um" \
        $die_width $die_height $slice_width $slice_height $width $height]
}

# Sizes read from the files' text, for checks that load neither.
proc def_die {path} {
    set channel [open [need_file $path]]
    set units 1000.0
    while {[gets $channel line] >= 0} {
        regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
        if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
            close $channel
            return [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
        }
    }
    close $channel
    cannot_run "$path has no DIEAREA"
}

proc lef_size {path macro} {
    set channel [open [need_file $path]]
    set text [read $channel]
    close $channel
    if {![regexp "MACRO $macro\\s.*?\\sSIZE (\[0-9.\]+) BY (\[0-9.\]+) ;" $text -> width height]} {
        cannot_run "$path gives no size of $macro"
    }
    list $width $height
}
