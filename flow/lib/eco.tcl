# ECO ON A ROUTED DATABASE
# Cells that stay are locked, so only new and resized cells move; nets whose pins changed lose their wires
# and are routed again, the rest keep theirs.

# A net's pins and their places; a net whose signature changes is routed again.
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]
    }
    lsort $pins
}

proc eco_begin {} {
    set ::eco_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set ::eco_nets [$net getName] [net_signature $net] }
    }
    set ::eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend ::eco_locked $inst
        }
    }
    remove_fillers
    global_route -start_incremental
}

proc eco_end {args} {
    detailed_placement
    foreach inst $::eco_locked {
        if {[odb::dbObject_isValid $inst]} { $inst setPlacementStatus PLACED }
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set name [$net getName]
        if {![dict exists $::eco_nets $name] || [dict get $::eco_nets $name] ne [net_signature $net]} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    detailed_route {*}$args
    connect_supplies
}

# Each corner's parasitics from the last extraction, so that repair sees what sign-off saw.
proc read_corner_parasitics {dir} {
    foreach corner [sta::corners] {
        set name [$corner name]
        read_spef -corner $name $dir/$name.spef
    }
}
