source flow/lib/setup.tcl

# One level, mode and corner a session, as sign-off reads them: the sign-off's procedure picks each
# clock's reference register at the one corner that the session holds.
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set corner $::env(CORNER)
set sdc $::env(HANDOFF_SDC)
set level_dir $::env(HANDOFF_DIR)/$level
set design [dict get {slice force_slice tile tersoff_tile} $level]
set stem $::env(HANDOFF_WORK)/${design}_${mode}_[string tolower $corner]

# NETLIST AND PARASITICS
read_physical_views
if {$level eq "tile"} {
    read_lef $::env(SLICE_LEF)
    read_lef $::env(PLL_LEF)
}
read_timing_views $corner
if {$level eq "tile"} {
    read_liberty $::env(SLICE_LIB)
    read_liberty $::env(PLL_LIB)
}
read_verilog $level_dir/$design.v
link_design $design
read_spef $level_dir/$design.spef

# CONSTRAINTS AS SIGNED OFF
# The trees are built, so every port budget counts from its clock's arrival at a reference register.
set ::clock_tree_built 1
read_sdc $sdc
write_sdc -digits 4 $stem.as_read.sdc

set channel [open $stem.as_read.sdc]
set text [read $channel]
close $channel

# REFERENCE REGISTERS
# The early and late arrival of each reference register's clock, which the timer adds to the
# delays that name it.
set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
set channel [open $stem.references.tsv w]
foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pin
    with_output_to_variable report [list report_arrival -digits 4 $pin]
    set found 0
    foreach {- clock early late} [regexp -all -inline {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $report] {
        puts $channel [join [list $pin $clock $early $late] \t]
        incr found
    }
    if {!$found} {
        error "handoff: no rising clock arrival at the reference register $pin"
    }
}
close $channel
puts "handoff: $design $mode at $corner, [llength $references] reference registers"

# PORT PATHS
# The worst setup and hold slack of each port group under the signed-off constraints, which the
# read-back of the stand-alone constraints must give again, INF where none is constrained.
proc worst_slack {side ports delay} {
    set path [lindex [find_timing_paths $side $ports -path_delay $delay -sort_by_slack -group_path_count 1] 0]
    if {$path eq ""} { return INF }
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack > 1e20} { return INF }
    return [format %.4f $slack]
}

set groups {}
foreach {- direction port} [regexp -all -line -inline {^set_(input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $text] {
    dict set groups [regsub {\[\d+\]$} $port {}] $port $direction
}
set channel [open $stem.slack.tsv w]
puts $channel "group\tbits\tdirection\tsetup_ps\thold_ps"
dict for {group ports} $groups {
    set direction [lindex [dict values $ports] 0]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set setup [worst_slack $side [get_ports [dict keys $ports]] max]
    set hold [worst_slack $side [get_ports [dict keys $ports]] min]
    puts $channel [join [list $group [dict size $ports] $direction $setup $hold] \t]
}
close $channel
puts "handoff: [dict size $groups] port groups"
