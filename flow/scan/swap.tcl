# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same size and Vt, with D, CLK and QN kept.
# SE joins scan_en at once; SI is joined when the chains are stitched by location after placement.
# Flops without a twin (the asynchronous-reset flops of reset synchronizers) stay off the chains.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> size vt]} {
        return SDFHx${size}_ASAP7_75t_$vt
    }
    return ""
}

proc scan_area_added {} {
    set db [ord::get_db]
    set added 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set old [$inst getMaster]
        set new [$db findMaster $twin]
        set added [expr {$added + ([$new getWidth] - [$old getWidth]) * [$old getHeight]}]
    }
    expr {$added / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc swap_scan_flops {scan_enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach {pin net} $nets {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to scan flops"
    return $swapped
}
