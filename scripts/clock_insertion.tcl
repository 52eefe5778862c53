# openroad -no_init -exit scripts/clock_insertion.tcl, with CLOCK_LEVEL=slice, then CLOCK_LEVEL=tile,
# CLOCK_LANES (the lane count built), CLOCK_DIR (the level's build folder) or CLOCK_DEF (another
# layout), SLICE_FIGURES (the slice pass's figures, which the tile pass reads), and at the tile
# SLICE_LEF and SLICE_LIB. Optional: CLOCK_SDC and CLOCK_SPEF (other constraints or parasitics),
# CLOCK_LIMITS ("insertion", "skew" or both), PLL_LEF and PLL_LIB.

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc cannot_run {why} {
    puts "FAIL  clock_insertion: $why"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        cannot_run "$path is missing"
    }
    return $path
}

source [file join [file dirname [info script]] lanes.tcl]
set level [setting CLOCK_LEVEL ""]
set limits [setting CLOCK_LIMITS {insertion skew}]
set slice_figures [required SLICE_FIGURES]
set missed 0
set judged 0

proc figure {name value {form %.1f}} {
    puts [format "FIGURE %s $form" $name $value]
}

proc judge {name value limit} {
    global missed judged
    incr judged
    if {$value <= $limit} {
        puts [format "PASS  %s: %.1f ps (at most %.1f)" $name $value $limit]
    } else {
        puts [format "FAIL  %s: %.1f ps (at most %.1f)" $name $value $limit]
        incr missed
    }
}

# TARGETS
# The specification's core clock figures, in ps: insertion from the PLL output to any core
# register, its shares from the PLL output to a slice clock pin and inside a slice, and the
# spread between the four slices.
set insertion_limit 650.0
set top_share_limit 320.0
set slice_share_limit 300.0
set slice_skew_limit 120.0

# LAYOUT
# The routed layout once it exists, the clock-tree stage until then.
if {$level ni {slice tile}} {
    cannot_run "CLOCK_LEVEL must be slice or tile"
}
if {![info exists ::env(FLOW_HOME)]} {
    cannot_run "FLOW_HOME is not set"
}
set lanes_built [built_lanes CLOCK_LANES]
set def [setting CLOCK_DEF ""]
if {$def eq ""} {
    set folder [required CLOCK_DIR]
    foreach stage {final 5_route 4_cts} {
        if {[file isfile $folder/$stage.def]} {
            set def $folder/$stage.def
            break
        }
    }
    if {$def eq ""} {
        cannot_run "$folder has no clock-tree or routed layout (4_cts.def, 5_route.def or final.def)"
    }
}
if {[string match *4_cts* [file tail $def]]} {
    puts "clock_insertion: $level measured on the clock-tree stage $def, not on the routed layout"
    set placed [file join [file dirname $def] 3_place.def]
    if {[file isfile $placed] && [file mtime $placed] > [file mtime $def]} {
        puts "clock_insertion: $def is older than $placed, so it is from an earlier placement"
    }
} else {
    puts "clock_insertion: $level measured on $def"
}

source flow/lib/setup.tcl
read_physical_views
read_timing_views SS
if {$level eq "tile"} {
    set slice_lef [need_file [required SLICE_LEF]]
    if {[file mtime $slice_lef] > [file mtime $def]} {
        puts "clock_insertion: $slice_lef is newer than $def, so the tile was laid out against older slice views"
    }
    read_lef $slice_lef
    read_lef [need_file [setting PLL_LEF views/pll/tile_pll.lef]]
    set slice_lib [need_file [required SLICE_LIB]]
    read_liberty $slice_lib
    read_liberty [need_file [setting PLL_LIB views/pll/tile_pll_ss.lib]]
}
read_def [need_file $def]
set sdc [need_file [setting CLOCK_SDC constraints/${level}_func.sdc]]
read_sdc $sdc
puts "measured: $level $def, $sdc[expr {$level eq "tile" ? ", $slice_lef, $slice_lib, $slice_figures" : ""}]"

# LANES
# The slice counts the lanes in its own instance names. The tile takes the count from the slice
# pass that measured its slice, and its die must be the outline of the slice abstract it reads.
set block [ord::get_db_block]
if {$level eq "slice"} {
    set lanes [block_lanes $block]
    lane_guard [expr {[llength $lanes] == $lanes_built}] \
        "[llength $lanes] triplet lanes ([join $lanes {, }]) in $def, $lanes_built built"
} else {
    set share [dict create]
    foreach line [split [read [open [need_file $slice_figures]]] \n] {
        if {[regexp {^(\S+)\s+(.+)$} $line -> key value]} { dict set share $key $value }
    }
    foreach key {def lanes max min mean} {
        if {![dict exists $share $key]} {
            cannot_run "$slice_figures gives no $key of the slice"
        }
    }
    lane_guard [expr {[dict get $share lanes] == $lanes_built}] \
        "[dict get $share lanes] triplet lanes in the slice of $slice_figures ([dict get $share def]), $lanes_built built"
    set master [[ord::get_db] findMaster force_slice]
    if {$master eq "NULL"} {
        cannot_run "$slice_lef has no force_slice"
    }
    set die [$block getDieArea]
    lassign [outline_fits [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
        [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]] fits text
    lane_guard $fits "$def against $slice_lef: $text"
}

# Extracted parasitics of the final layout where they exist, else wires estimated from placement.
set spef [setting CLOCK_SPEF [file join [file dirname $def] final.spef]]
set_propagated_clock [all_clocks]
if {[file tail $def] eq "final.def" && [file isfile $spef]} {
    read_spef $spef
    puts "clock_insertion: slow corner, parasitics from $spef, with the constraints' derates"
} else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "clock_insertion: slow corner, placement parasitics, with the constraints' derates"
}

# Latest rising arrival of core_clk at each register clock pin, SRAMs included.
proc arrivals {pins} {
    global latest_pin
    set found {}
    set latest -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e20} {
            cannot_run "no clock arrival at [get_full_name $pin]"
        }
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
        lappend found $arrival
    }
    return $found
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# SLICE SHARE
# From the slice's clock pin to its registers, so the port's driver model counts out.
if {$level eq "slice"} {
    set pins [all_registers -clock_pins -clock core_clk]
    if {[llength $pins] == 0} {
        cannot_run "the slice has no register clocked by core_clk"
    }
    set port [lindex [arrivals [list [sta::get_port_pin [get_ports core_clk]]]] 0]
    set shares [lmap arrival [arrivals $pins] {expr {$arrival - $port}}]
    set share_max [tcl::mathfunc::max {*}$shares]
    set share_min [tcl::mathfunc::min {*}$shares]
    set share_mean [mean $shares]
    puts "clock_insertion: latest slice register clock pin $latest_pin"
    figure slice_registers [llength $pins] %d
    figure slice_insertion_max_ps $share_max
    figure slice_insertion_min_ps $share_min
    figure slice_insertion_mean_ps $share_mean
    if {"insertion" in $limits} {
        judge slice_insertion_max_ps $share_max $slice_share_limit
    }

    file mkdir [file dirname $slice_figures]
    set out [open $slice_figures w]
    puts $out "def $def"
    puts $out "lanes [llength $lanes]"
    puts $out "max $share_max"
    puts $out "min $share_min"
    puts $out "mean $share_mean"
    close $out
}

# TILE
# Every top register directly, and every slice register as the arrival at its slice's clock
# pin plus the slice's own share. All four copies share one layout, so one share serves them all.
if {$level eq "tile"} {
    puts "clock_insertion: slice share from [dict get $share def]"

    set top_pins {}
    foreach pin [all_registers -clock_pins -clock core_clk] {
        if {![string match u_slice_* [get_full_name $pin]]} { lappend top_pins $pin }
    }
    if {[llength $top_pins] == 0} {
        cannot_run "the top has no register clocked by core_clk"
    }
    set top [arrivals $top_pins]
    puts "clock_insertion: latest top register clock pin $latest_pin"
    figure top_registers [llength $top_pins] %d
    figure top_insertion_max_ps [tcl::mathfunc::max {*}$top]
    figure top_insertion_mean_ps [mean $top]

    set slice_means {}
    set slice_maxes {}
    set pin_arrivals {}
    foreach corner {sw nw se ne} {
        set pin [get_pins -quiet u_slice_$corner/core_clk]
        if {[llength $pin] != 1} {
            cannot_run "no clock pin u_slice_$corner/core_clk"
        }
        set arrival [lindex [arrivals $pin] 0]
        figure slice_${corner}_pin_ps $arrival
        lappend pin_arrivals $arrival
        lappend slice_means [expr {$arrival + [dict get $share mean]}]
        lappend slice_maxes [expr {$arrival + [dict get $share max]}]
    }
    set insertion [tcl::mathfunc::max [tcl::mathfunc::max {*}$top] {*}$slice_maxes]
    set skew [expr {[tcl::mathfunc::max {*}$slice_means] - [tcl::mathfunc::min {*}$slice_means]}]
    set pin_max [tcl::mathfunc::max {*}$pin_arrivals]
    figure core_insertion_max_ps $insertion
    figure slice_pin_insertion_max_ps $pin_max
    figure slice_skew_ps $skew
    if {"insertion" in $limits} {
        judge core_insertion_max_ps $insertion $insertion_limit
        judge slice_pin_insertion_max_ps $pin_max $top_share_limit
        judge slice_insertion_max_ps [dict get $share max] $slice_share_limit
    }
    if {"skew" in $limits} {
        judge slice_skew_ps $skew $slice_skew_limit
    }
}

# The slice pass may only measure, for the tile pass; the tile pass judges at least one limit.
puts "clock_insertion: [expr {$judged - $missed}] limits met, $missed missed"
exit [expr {$missed > 0 || ($level eq "tile" && $judged == 0)}]
