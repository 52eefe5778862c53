source flow/lib/setup.tcl
source flow/lib/floorplan.tcl
source flow/tile/setup.tcl

set out $::env(HANDOFF_DIR)/tile
read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_db $tile_dir/final.odb

# NETLIST
write_verilog $out/$design.v

# PARASITICS
# One set of extraction rules serves SS, TT and FF, as at the slice.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# SUPPLY PINS
# The routed tile carries its supplies as special wires only. Each bump gets pin shapes on the
# M9 straps of its net under its pad, found from the feed points that the drop analysis uses, so
# that the abstract's supply pins lie where the grid is fed.
set m9 [[[ord::get_db] getTech] findLayer M9]
set feed_points {}
set channel [open $::env(POWER_SOURCES)]
while {[gets $channel line] >= 0} {
    if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net_name body]} continue
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $body] {
        if {$layer ne "M9"} {
            error "handoff: feed point of $net_name on $layer, not on M9"
        }
        dict lappend feed_points $net_name [list [dbu $x] [dbu $y]]
    }
}
close $channel
if {[lsort [dict keys $feed_points]] ne {VDD VDDPLL VSS VSSPLL}} {
    error "handoff: feed points for [dict keys $feed_points] in $::env(POWER_SOURCES)"
}

# A pad's feed points lie on a strap 2 um apart, so a wider gap starts the next pad.
set half_pad [dbu [expr {$bump_pad / 2.0}]]
set pad_gap [dbu 2.5]
dict for {net_name points} $feed_points {
    set net [[block] findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m9} { lappend straps $box }
        }
    }
    set on_strap {}
    foreach point $points {
        lassign $point x y
        set found ""
        foreach box $straps {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set found $box
                break
            }
        }
        if {$found eq ""} {
            error "handoff: feed point of $net_name at [microns $x], [microns $y] um lies on no M9 strap of it"
        }
        dict lappend on_strap $found $y
    }

    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set shapes 0
    dict for {box heights} $on_strap {
        set heights [lsort -integer $heights]
        set first [lindex $heights 0]
        set last $first
        foreach y [concat [lrange $heights 1 end] end] {
            if {$y ne "end" && $y - $last <= $pad_gap} {
                set last $y
                continue
            }
            set centre [expr {($first + $last) / 2}]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $m9 [$box xMin] [expr {max([$box yMin], $centre - $half_pad)}] \
                [$box xMax] [expr {min([$box yMax], $centre + $half_pad)}]
            $bpin setPlacementStatus FIRM
            incr shapes
            set first $y
            set last $y
        }
    }
    puts "handoff: $net_name pin of $shapes M9 shapes over [llength $points] feed points"
}

write_verilog -include_pwr_gnd $out/${design}_pg.v
write_abstract_lef -bloat_occupied_layers $out/$design.lef
