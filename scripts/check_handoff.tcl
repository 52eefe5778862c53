set check_name check_handoff
source [file join [file dirname [info script]] check_lib.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
    return $::env($name)
}

# A count of names, and their bus groups when there are any.
proc groups {names} {
    if {![llength $names]} { return 0 }
    set counts {}
    foreach name $names {
        dict incr counts [regsub {\[\d+\]$} $name {}]
    }
    set words {}
    dict for {group count} $counts {
        lappend words [expr {$count > 1 ? "$group ($count)" : $group}]
    }
    return "[llength $names] ([join $words {, }])"
}

set corner [string toupper [setting HANDOFF_CORNER]]
set lef [need_file [setting HANDOFF_LEF]]
set liberty [need_file [setting HANDOFF_LIB]]
set budgets [need_file [setting HANDOFF_BUDGETS]]
set wrapper [need_file [setting HANDOFF_WRAPPER]]
set feed_file [need_file [setting POWER_SOURCES]]
set platform [setting FLOW_HOME]/platforms/asap7
set design tersoff_tile
puts "check_handoff: $design at $corner from $lef, $liberty and $budgets"

# ABSTRACT
# A LEF that can't be read whole fails here, and so does one that lacks the macro or a pin.
read_lef [need_file $platform/lef/asap7_tech_1x_201209.lef]
if {[catch {read_lef $lef} message]} {
    check lef 0 "$lef can't be read: $message"
    finish
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    check lef 0 "$lef has no macro $design"
    finish
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        dict set supplies [$mterm getName] $mterm
    } else {
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
}
set obstructed {}
foreach box [$master getObstructions] {
    lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
set size [format "%.3f x %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
check lef [expr {[$master getType] eq "BLOCK"}] "macro $design, CLASS [$master getType], $size,\
 [dict size $lef_pins] signal and [dict size $supplies] supply pins, obstructions on [join $obstructed " "]"

# SUPPLY PINS AT THE BUMPS
# Every feed point of the tile's drop analysis must lie on a pin shape of its own net.
set feed_points {}
set channel [open $feed_file]
while {[gets $channel line] >= 0} {
    if {![regexp {^sources\.(\w+) = \[(.*)\]$} $line -> net body]} continue
    foreach {- layer x y} [regexp -all -inline {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $body] {
        dict lappend feed_points $net [list $layer [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
    }
}
close $channel
foreach net {VDD VSS VDDPLL VSSPLL} {
    if {![dict exists $supplies $net]} {
        check supply_$net 0 "no supply pin $net in $lef"
        continue
    }
    set mterm [dict get $supplies $net]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points [expr {[dict exists $feed_points $net] ? [dict get $feed_points $net] : {}}]
    set off 0
    foreach point $points {
        lassign $point layer x y
        set on 0
        foreach shape $shapes {
            lassign $shape shape_layer x0 y0 x1 y1
            if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set on 1
                break
            }
        }
        if {!$on} { incr off }
    }
    set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
    check supply_$net [expr {[llength $points] > 0 && $off == 0 && [$mterm getSigType] in {POWER GROUND}}] \
        "[string tolower [$mterm getSigType]] pin of [llength $shapes] shapes on $layers, [llength $points] feed points, $off off its shapes"
}

# TIMING MODEL
if {[catch {read_liberty $liberty} message]} {
    check liberty 0 "$liberty can't be read: $message"
    finish
}
set cell [get_lib_cells -quiet */$design]
if {[llength $cell] != 1} {
    check liberty 0 "$liberty has no cell $design"
    finish
}
set lib_pins {}
foreach pin [get_lib_pins -quiet */$design/*] {
    set name [get_property $pin name]
    if {[$pin is_bus]} continue
    dict set lib_pins $name [get_property $pin direction]
}
set channel [open $liberty]
set supply_pins [regexp -all {\mpg_pin\s*\(} [read $channel]]
close $channel
check liberty 1 "cell [get_full_name $cell], [dict size $lib_pins] pins, $supply_pins supply pins"

# The abstract's signal pins and the model's pins must be the same, with the same directions.
set only_lef {}
set turned {}
dict for {name direction} $lef_pins {
    if {![dict exists $lib_pins $name]} {
        lappend only_lef $name
    } elseif {[dict get $lib_pins $name] ne $direction} {
        lappend turned $name
    }
}
set only_lib {}
foreach name [dict keys $lib_pins] {
    if {![dict exists $lef_pins $name]} { lappend only_lib $name }
}
check pins [expr {![llength $only_lef] && ![llength $only_lib] && ![llength $turned]}] \
    "[dict size $lef_pins] signal pins in the abstract; only there: [groups $only_lef];\
 only in the model: [groups $only_lib]; of other direction: [groups $turned]"

# WRAPPER
# The driver of the budgets comes from the kit's own library of that corner.
read_liberty [need_file $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz]
read_verilog $wrapper
if {[catch {link_design tile_wrapper} message]} {
    check link 0 "tile_wrapper can't be linked: $message"
    finish
}
set inst [[ord::get_db_block] findInst u_tile]
set open {}
foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} { lappend open [[$iterm getMTerm] getName] }
}
check link [expr {![llength $open]}] "u_tile of [[$inst getMaster] getName] in tile_wrapper, signal pins open: [groups $open]"

# BUDGETS
if {[catch {read_sdc $budgets} message]} {
    check budgets 0 "$budgets can't be read: $message"
    finish
}
set budget_groups {}
set channel [open $budgets]
foreach line [split [read $channel] \n] {
    if {[regexp {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> names]} {
        foreach name $names { lappend budget_groups [regsub {\[(\d+|\*)\]$} $name {}] }
    }
}
close $channel
set budget_groups [lsort -unique $budget_groups]

# The model's pins with a timing arc or check: the data pins at its ends, the clock pins at its starts.
set with_arcs {}
foreach arcs [[lindex $cell 0] timing_arc_sets] {
    if {[$arcs from] ne "NULL"} { dict set with_arcs [[$arcs from] bus_name] 1 }
    dict set with_arcs [[$arcs to] bus_name] 1
}

# Each port with a budget and an arc must be timed against that budget; the others are listed.
set timed {}
set untimed {}
set unbudgeted {}
set no_arc {}
set budgeted_no_arc {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set budgeted [expr {[regsub {\[\d+\]$} $name {}] in $budget_groups}]
    if {![dict exists $with_arcs $name]} {
        if {$budgeted} { lappend budgeted_no_arc $name } else { lappend no_arc $name }
        continue
    }
    if {!$budgeted} {
        lappend unbudgeted $name
        continue
    }
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set path [lindex [find_timing_paths $side $port -path_delay max] 0]
    if {$path eq "" || [get_property $path slack] eq "INF"} {
        lappend untimed $name
    } else {
        dict lappend timed [regsub {\[\d+\]$} $name {}] $name
    }
}
check budgets [expr {[dict size $timed] > 0 && ![llength $untimed]}] \
    "[llength $budget_groups] port groups budgeted, [llength [concat {*}[dict values $timed]]] ports timed;\
 with an arc and a budget but no timed path: [groups $untimed]"
puts "not_timed: budgeted, no arc in the model: [groups $budgeted_no_arc]"
puts "not_timed: arcs in the model, no budget: [groups $unbudgeted]"
puts "not_timed: no arc in the model, no budget: [groups $no_arc]"

# SLACK
# The worst path of each budgeted group, setup and hold.
set worst_max INF
set worst_min INF
dict for {group names} $timed {
    set ports [get_ports $names]
    set side [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} {
        set path [lindex [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] 0]
        set slack [expr {$path eq "" ? "INF" : [get_property $path slack]}]
        if {$slack ne "INF"} {
            set slack [format %.1f $slack]
            if {$delay eq "max" && ($worst_max eq "INF" || $slack < $worst_max)} { set worst_max $slack }
            if {$delay eq "min" && ($worst_min eq "INF" || $slack < $worst_min)} { set worst_min $slack }
        }
        lappend figures $slack
    }
    puts "slack: $group ([llength $names]) setup [lindex $figures 0] ps, hold [lindex $figures 1] ps"
}
puts "FIGURE port_setup_slack_${corner}_ps $worst_max"
puts "FIGURE port_hold_slack_${corner}_ps $worst_min"
check slack [expr {$worst_max ne "INF" && $worst_min ne "INF" && $worst_max >= 0 && $worst_min >= 0}] \
    "worst port paths at $corner: setup $worst_max ps, hold $worst_min ps"

# The model's own checks at the clock pins: minimum period and pulse width.
with_output_to_variable text [list report_check_types -min_pulse_width -min_period -violators]
check clock_pins [expr {![string match *VIOLATED* $text]}] "minimum period and pulse width at the model's clock pins"

finish
