# SCAN CHAINS
# After a first global placement the scan flops are ordered along a serpentine over horizontal bands
# (left to right, then right to left) and cut into equal chains, so each chain keeps to a stripe of the block.
# SDFH has only QN, so every stage inverts; the shift simulation allows for that.

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Items are {x y object}; returns the objects in serpentine order over the given number of bands.
proc serpentine {items bands} {
    set core [[ord::get_db_block] getCoreArea]
    set low [$core yMin]
    set step [expr {max(1, ([$core yMax] - $low) / $bands)}]
    set rows {}
    foreach item $items {
        lassign $item x y object
        dict lappend rows [expr {min($bands - 1, max(0, ($y - $low) / $step))}] [list $x $object]
    }
    set ordered {}
    foreach band [lsort -integer [dict keys $rows]] {
        set row [lsort -integer -index 0 [dict get $rows $band]]
        if {$band % 2} { set row [lreverse $row] }
        foreach entry $row { lappend ordered [lindex $entry 1] }
    }
    return $ordered
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Removes the cells that drove a port before stitching (the RTL ties scan outputs low) once they drive nothing.
proc remove_dead_drivers {net} {
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} return
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs { remove_dead_drivers $input }
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}

proc stitch_scan_chains {chains scan_in scan_out} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lappend flops [list {*}[scan_center $inst] $inst]
    }
    set ordered [serpentine $flops [expr {$chains * 4}]]
    set total [llength $ordered]
    set start 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set end [expr {($chain + 1) * $total / $chains}]
        set input [[$block findBTerm "$scan_in\[$chain\]"] getNet]
        set previous $input
        foreach flop [lrange $ordered $start [expr {$end - 1}]] {
            [$flop findITerm SI] connect $previous
            set previous [output_net $flop QN]
        }
        set port [$block findBTerm "$scan_out\[$chain\]"]
        set old [$port getNet]
        $port disconnect
        $port connect $previous
        if {$old ne "NULL"} { remove_dead_drivers $old }
        puts "scan: chain $chain has [expr {$end - $start}] flops"
        set start $end
    }
}

# SCAN ENABLE TREE
# Loads are cut into spatial groups of at most fanout pins, each driven by a buffer at the group's centre;
# the buffers are grouped again until the root drives no more than fanout of them.
proc buffer_tree {root buffer fanout prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set loads {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend loads [list {*}[scan_center [$iterm getInst]] $iterm]
    }
    set level 0
    while {[llength $loads] > $fanout} {
        set ordered [serpentine $loads [expr {max(1, int(sqrt([llength $loads] / $fanout)))}]]
        set next {}
        for {set first 0} {$first < [llength $ordered]} {incr first $fanout} {
            set group [lrange $ordered $first [expr {$first + $fanout - 1}]]
            set name "${prefix}_l${level}_[llength $next]"
            set inst [odb::dbInst_create $block $master ${name}_buffer]
            set net [odb::dbNet_create $block $name]
            set x 0
            set y 0
            foreach iterm $group {
                lassign [scan_center [$iterm getInst]] ix iy
                incr x $ix
                incr y $iy
                $iterm disconnect
                $iterm connect $net
            }
            $inst setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            [$inst findITerm A] connect $root
            lappend next [list {*}[scan_center $inst] [$inst findITerm A]]
        }
        puts "scan: $prefix level $level has [llength $next] buffers"
        set loads $next
        incr level
    }
}

proc scan_enable_tree {port buffer fanout} {
    set root [[[ord::get_db_block] findBTerm $port] getNet]
    $root setDoNotTouch 0
    buffer_tree $root $buffer $fanout scan_enable
}

# The clock gates' copies join the scan-enable nets of the gates that they copy. A net that grows beyond
# the fanout gets a tree of its own below it; repair leaves these nets alone, since the functional
# constraints hold scan_en constant (one slice's gate copies saw 391 ps of slew against 320).
proc balance_scan_enable {buffer fanout} {
    set wide {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_enable_*_buffer [$inst getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {[llength [$net getITerms]] - 1 > $fanout} { lappend wide $net }
    }
    foreach net $wide {
        buffer_tree $net $buffer $fanout [$net getName]
    }
    puts "scan: [llength $wide] scan-enable nets split below the fanout of $fanout"
}
