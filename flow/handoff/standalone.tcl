# tclsh flow/handoff/standalone.tcl SDC REFERENCES DESIGN MODE CORNER OUT
lassign $argv sdc references design mode corner out
set corner [string toupper $corner]
set procedures /opt/signoff/sdc.tcl

proc fail {message} {
    puts stderr "standalone.tcl: $message"
    exit 1
}

# REFERENCE REGISTERS
set arrivals {}
set channel [open $references]
foreach line [split [string trimright [read $channel] \n] \n] {
    lassign [split $line \t] pin clock early late
    if {[dict exists $arrivals $clock]} {
        fail "$clock has two reference registers in $references"
    }
    dict set arrivals $clock [list $pin $early $late]
}
close $channel

# SDC COMMANDS
# Every command of the file runs in an interpreter of its own, in which the object queries give back
# their own text and the other SDC commands do nothing. A port delay that counts from a mean arrival
# comes back resolved, and the command that made it is written as those delays.
proc mean_arrival {clock} {
    global sourced arrivals asked procedures
    if {!$sourced} {
        fail "$clock's mean arrival is asked for before $procedures is sourced"
    }
    if {![dict exists $arrivals $clock]} {
        fail "$clock has no reference register"
    }
    lappend asked $clock
    return [list -clock $clock -reference_pin mean:$clock]
}

# The timer adds a reference register's late arrival to a latest delay and its early arrival to an
# earliest one. It does so for outputs too, whose delays count back from the clock edge.
proc port_delay {direction args} {
    global arrivals emitted called
    set clock ""
    set reference ""
    set side ""
    set flags {}
    set words {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        switch -- $word {
            -clock { set clock [lindex $args [incr index]] }
            -reference_pin { set reference [lindex $args [incr index]] }
            -max - -min { set side [string range $word 1 end] }
            default {
                if {[string index $word 0] eq "-" && ![string is double -strict $word]} {
                    lappend flags $word
                } else {
                    lappend words $word
                }
            }
        }
    }
    if {$reference eq ""} {
        lappend called set_${direction}_delay
        return
    }
    lassign $words value targets
    if {$reference ne "mean:$clock" || [llength $words] != 2 || ![string is double -strict $value]} {
        fail "set_${direction}_delay $args is no delay from $clock's mean arrival"
    }
    lassign [dict get $arrivals $clock] pin early late
    foreach each [expr {$side eq "" ? {max min} : [list $side]}] {
        set arrival [expr {$each eq "max" ? $late : $early}]
        set figure [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
        lappend emitted [list [join [list set_${direction}_delay -clock $clock {*}$flags -$each [format %.4f $figure]]] $targets]
    }
}

proc sdc_command {name args} {
    global called
    if {[string match *mean:* $args]} {
        fail "$name takes a mean arrival outside a port delay"
    }
    if {[string match get_* $name] || [string match all_* $name]} {
        set patterns [concat {*}$args]
        if {[llength $args] && ![string match -* [lindex $args 0]]} {
            return "\[$name {[join $patterns]}\]"
        }
        return "\[[list $name {*}$args]\]"
    }
    lappend called $name
    return ""
}

proc refuse_mean {args} {
    fail "mean_clock_arrival $args gives a number that only the layout has"
}

proc source_file {path} {
    global sourced procedures sourced_here
    if {$path ne $procedures} {
        fail "$path is sourced, which the hand-off does not carry"
    }
    set sourced 1
    set sourced_here 1
}

interp create constraints
constraints alias unknown sdc_command
constraints alias source source_file
constraints alias at_mean_arrival mean_arrival
constraints alias mean_clock_arrival refuse_mean
constraints alias set_input_delay port_delay input
constraints alias set_output_delay port_delay output

# RESOLVED CONSTRAINTS
set sourced 0
set asked_all {}
set lines {}
set buffer ""
set channel [open $sdc]
set number 0
foreach line [split [string trimright [read $channel] \n] \n] {
    incr number
    if {$buffer eq "" && ([string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#")} {
        lappend lines $line
        continue
    }
    if {$buffer eq ""} { set start $number }
    append buffer $line \n
    if {![info complete $buffer] || [string index $line end] eq "\\"} continue

    set emitted {}
    set called {}
    set asked {}
    set sourced_here 0
    if {[catch {constraints eval $buffer} message]} {
        fail "$sdc:$start: $message"
    }
    regexp {^\s*} $buffer indent
    if {$sourced_here} {
        lappend lines "# Port budgets count from each clock's arrival at the register nearest its mean arrival. The" \
            "# delays below are resolved at $corner: a latest delay is its budget plus that register's late" \
            "# arrival for an input, less it for an output, and an earliest delay takes the early arrival the" \
            "# same way. The clocks are propagated, so the delays count from the clocks at the pins." \
            "set_propagated_clock \[all_clocks\]"
    } elseif {[llength $asked] && ![llength $emitted] && ![llength $called]} {
        foreach clock $asked {
            lassign [dict get $arrivals $clock] pin early late
            lappend lines [format "%s# %s: %s, %.4f ps early, %.4f ps late" $indent $clock $pin $early $late]
        }
        lappend asked_all {*}$asked
    } elseif {[llength $emitted] && ![llength $asked] && ![llength $called]} {
        # A delay of one line keeps its own words for the ports.
        set words ""
        regexp {^\s*set_\w+_delay \{\*\}\$\w+(?: -m(?:ax|in))? \S+ ([^\n]+)\n$} $buffer -> words
        foreach delay $emitted {
            lassign $delay head targets
            lappend lines "$indent$head [expr {$words eq "" ? $targets : $words}]"
        }
    } elseif {[llength $asked] || [llength $emitted]} {
        fail "$sdc:$start mixes mean arrivals with other commands ([join [lsort -unique $called] {, }])"
    } elseif {$sourced && "create_clock" in $called} {
        fail "$sdc:$start creates a clock after $procedures, which the propagation there would miss"
    } else {
        lappend lines {*}[split [string trimright $buffer \n] \n]
    }
    set buffer ""
}
close $channel
if {$buffer ne ""} {
    fail "$sdc ends inside a command"
}
set unused {}
foreach clock [dict keys $arrivals] {
    if {$clock ni $asked_all} { lappend unused $clock }
}
if {[llength $unused]} {
    fail "$references has reference registers of [join $unused {, }], which $sdc does not ask for"
}

set modes {func functional shift {scan shift}}
set channel [open $out w]
puts $channel "# Constraints of $design in the [dict get $modes $mode] mode at $corner, written by flow/handoff/standalone.tcl"
puts $channel "# from $sdc as the open timer read it on the routed netlist and its parasitics.\n"
puts $channel [join $lines \n]
close $channel
puts "standalone.tcl: $out, delays of [llength [lsort -unique $asked_all]] clocks resolved at $corner"
