set check_name check_handoff_sdc
source [file join [file dirname [info script]] check_lib.tcl]

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        cannot_run "$name is not set"
    }
    return $::env($name)
}

proc read_table {path} {
    set channel [open $path]
    set rows [lmap line [split [string trimright [read $channel] \n] \n] {split $line \t}]
    close $channel
    return $rows
}

# The worst slack of the paths from or to the ports, INF where none is constrained.
proc worst_slack {side ports delay} {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return INF }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack > 1e20} { return INF }
    return [format %.4f $slack]
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [string toupper [setting HANDOFF_CORNER]]
set sdc [need_file [setting HANDOFF_SDC]]
set handoff [setting HANDOFF_DIR]
set design [dict get {slice force_slice tile tersoff_tile} $level]
set stem [setting HANDOFF_WORK]/${design}_${mode}_[string tolower $corner]
set as_signed_off [need_file $stem.as_read.sdc]
set references [need_file $stem.references.tsv]
set signed_off_slack [need_file $stem.slack.tsv]
set netlist [need_file $handoff/$level/$design.v]
set spef [need_file $handoff/$level/$design.spef]
puts "check_handoff_sdc: $design in $mode at $corner, $sdc over $netlist and $spef"

# NETLIST AND PARASITICS
# The kit's views of the corner, and at the tile the slice's views from the hand-off and the PLL's.
source flow/lib/setup.tcl
read_physical_views
if {$level eq "tile"} {
    read_lef [need_file $handoff/slice/force_slice.lef]
    read_lef [need_file [setting HANDOFF_PLL_LEF]]
}
read_timing_views $corner
if {$level eq "tile"} {
    read_liberty [need_file $handoff/slice/force_slice_[string tolower $corner].lib]
    read_liberty [need_file [setting HANDOFF_PLL_LIB]]
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
    cannot_run "$design can't be linked: $message"
}
read_spef $spef

# CONSTRAINTS
# Every file that an SDC sources or includes is missing at integration, so each such command fails here.
proc refuse {command args} {
    lappend ::sourced [lindex $args end]
    error "$command [lindex $args end]"
}
set sourced {}
set guarded {}
foreach command {source include read_sdc} {
    if {[info commands ::$command] eq ""} continue
    lappend guarded $command
    rename ::$command ::handoff_$command
    interp alias {} ::$command {} refuse $command
}
set read_failed [catch {handoff_read_sdc $sdc} message]
foreach command $guarded {
    interp alias {} ::$command {}
    rename ::handoff_$command ::$command
}
if {[llength $sourced]} {
    check sdc 0 "$sdc sources [join $sourced {, }]"
    finish
}
if {$read_failed} {
    check sdc 0 "$sdc can't be read: $message"
    finish
}
check sdc 1 "$sdc read alone, [llength [all_clocks]] clocks"

# PORT DELAYS
# Each delay as read must be the signed-off one resolved at the pins: the reference register's late
# arrival added to a latest delay and its early arrival to an earliest one, taken off for outputs.
set arrivals {}
foreach row [read_table $references] {
    lassign $row pin clock early late
    dict set arrivals $pin,$clock [list $early $late]
}

set delay_line {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(min|max))? -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$}
proc read_delays {path} {
    global delay_line arrivals
    set channel [open $path]
    set delays {}
    foreach line [split [read $channel] \n] {
        if {![regexp {^set_(input|output)_delay } $line]} continue
        if {![regexp $delay_line $line -> direction value clock side reference port]} {
            error "unread line in $path: $line"
        }
        if {$reference ne "" && ![dict exists $arrivals $reference,$clock]} {
            error "no arrival of $clock at $reference"
        }
        foreach each [expr {$side eq "" ? {max min} : $side}] {
            set at_pin $value
            if {$reference ne ""} {
                lassign [dict get $arrivals $reference,$clock] early late
                set arrival [expr {$each eq "max" ? $late : $early}]
                set at_pin [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
            }
            dict set delays $port,$each [list $direction $clock $at_pin $reference]
        }
    }
    close $channel
    return $delays
}

file mkdir [file dirname [setting HANDOFF_READ]]
write_sdc -digits 4 [setting HANDOFF_READ]
if {[catch {
    set expected [read_delays $as_signed_off]
    set found [read_delays [setting HANDOFF_READ]]
} message]} {
    cannot_run $message
}
set referenced {}
set differ {}
set missing {}
set worst 0.0
dict for {key figures} $expected {
    lassign $figures direction clock value
    if {![dict exists $found $key]} {
        lappend missing $key
        continue
    }
    lassign [dict get $found $key] found_direction found_clock found_value found_reference
    if {$found_reference ne ""} { lappend referenced $key }
    set gap [expr {abs($found_value - $value)}]
    set worst [expr {max($worst, $gap)}]
    if {$found_direction ne $direction || $found_clock ne $clock || $gap > 0.001} {
        lappend differ "$key ($found_clock $found_value against $clock [format %.4f $value])"
    }
}
set extra {}
foreach key [dict keys $found] {
    if {![dict exists $expected $key]} { lappend extra $key }
}
check delays [expr {[dict size $expected] > 0 && ![llength $referenced] && ![llength $differ] && ![llength $missing]
                    && ![llength $extra]}] \
    "[dict size $found] port delays, [llength $referenced] with a reference pin, [llength $differ] off the signed-off\
 ones by more than 0.001 ps (worst [format %.4f $worst] ps)[expr {[llength $differ] ? ": [lrange $differ 0 4]" : ""}],\
 [llength $missing] missing, [llength $extra] more"

# SLACK
# The worst setup and hold path of each port group, against the signed-off constraints' own.
set groups {}
foreach key [dict keys $expected] {
    set port [regsub {,(max|min)$} $key {}]
    dict set groups [regsub {\[\d+\]$} $port {}] $port 1
}

set gaps 0
set compared 0
foreach row [lrange [read_table $signed_off_slack] 1 end] {
    lassign $row group - direction setup hold
    if {![dict exists $groups $group]} {
        cannot_run "$signed_off_slack names $group, whose ports have no delay in $as_signed_off"
    }
    set ports [get_ports [dict keys [dict get $groups $group]]]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set figures {}
    foreach delay {max min} signed_off [list $setup $hold] {
        set slack [worst_slack $side $ports $delay]
        if {$slack ne $signed_off && ($slack eq "INF" || $signed_off eq "INF" || abs($slack - $signed_off) > 0.01)} {
            incr gaps
        }
        incr compared
        lappend figures "$slack ps (signed off $signed_off)"
    }
    puts "slack: $group ([llength $ports]) setup [lindex $figures 0], hold [lindex $figures 1]"
}
check slack [expr {$compared > 0 && $gaps == 0}] \
    "$compared worst port paths at $corner in $mode, $gaps off the signed-off constraints' slack by more than 0.01 ps"

finish
