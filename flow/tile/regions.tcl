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
proc bind_loads_only {group {levels 6}} {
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
