# A placement region that holds the cells matching pattern, but those matching except, and the
# gates up to levels back from them that drive only them.
proc bind_region {name pattern x0 y0 x1 y1 {except ""} {levels 6}} {
    set region [odb::dbRegion_create [block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
        if {$except ne "" && [string match $except [$inst getName]]} continue
        $group addInst $inst
        incr count
    }
    if {$count == 0} {
        error "floorplan: region $name binds no cells"
    }
    set added [bind_loads_only $group $levels]
    puts [format "floorplan: region %s %.1f, %.1f to %.1f, %.1f um, %d cells, %d more that drive only them" \
        $name $x0 $y0 $x1 $y1 $count $added]
}

# Synthesis names a module's registers but not its gates, so a region would hold the flops and leave
# their muxes behind: the atom FIFO's write muxes were placed 95 um from their flops. Gates and
# buffers whose every load is already in the group join it, a few levels back from the registers.
# With ports_only, only cells whose inputs come from a port join.
proc bind_loads_only {group {levels 6} {ports_only 0}} {
    set members {}
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set added 0
    for {set level 0} {$level < $levels} {incr level} {
        set joined {}
        foreach inst [[block] getInsts] {
            set name [$inst getName]
            if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} continue
            if {[dict exists $members $name] || [$inst getGroup] ne "NULL"} continue
            if {$ports_only && ![from_port $inst]} continue
            set loads 0
            set outside 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                if {[llength [$net getBTerms]]} { incr outside }
                foreach load [$net getITerms] {
                    if {![$load isInputSignal]} continue
                    incr loads
                    if {![dict exists $members [[$load getInst] getName]]} { incr outside }
                }
            }
            if {$loads > 0 && $outside == 0} { lappend joined $inst }
        }
        if {[llength $joined] == 0} break
        foreach inst $joined {
            $group addInst $inst
            dict set members [$inst getName] 1
            incr added
        }
    }
    return $added
}

proc from_port {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
            return 1
        }
    }
    return 0
}

# The legalizer keeps every cell outside a group out of its region, so buffers added later for a
# region's cells (clock leaves, the scan-enable tree) were pushed to its edge: leaf buffers
# of the atom FIFO stood 35 um from their registers, at 61 ps of clock slew. Buffers whose loads all
# lie in one group join it before legalization, two levels back. Only the named buffers join: with
# every buffer of the netlist and of repair, the FIFO's region overflowed global routing.
proc bind_buffers_to_regions {patterns} {
    set added 0
    for {set level 0} {$level < 2} {incr level} {
        foreach inst [[block] getInsts] {
            if {[$inst getGroup] ne "NULL" || ![string match {BUF*} [[$inst getMaster] getName]]} continue
            set named 0
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} { set named 1 }
            }
            if {!$named} continue
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL" || [llength [$net getBTerms]]} continue
            set groups {}
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                dict set groups [[$load getInst] getGroup] 1
            }
            if {[dict size $groups] != 1} continue
            set group [lindex [dict keys $groups] 0]
            if {$group eq "NULL"} continue
            $group addInst $inst
            incr added
        }
    }
    return $added
}
