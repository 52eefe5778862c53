# Flat timing of the tile with its four slices, in one mode at the slow and fast corners:
# FLAT_MODE=func or shift, FLAT_LANES (the lane count built), FLAT_SLICE_LEF (the slice abstract),
# FLAT_REPORT (worst paths), FLAT_PATHS (worst path of each interface group), and FLAT_TILE_DIR and
# FLAT_SLICE_DIR (the levels' build folders) unless TILE_NETLIST, SLICE_NETLIST, TILE_SPEF and
# SLICE_SPEF name every file. Optional: FLAT_TILE_DEF (the tile's DEF, else that of its netlist's
# stage), FLAT_SDC, FLAT_DRY_RUN=1 (time without parasitics where none are extracted).

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc cannot_run {why} {
    puts "FAIL  flat_timing: $why"
    exit 1
}

proc need_file {path} {
    if {![file isfile $path]} {
        cannot_run "$path is missing"
    }
    return $path
}

set mode [setting FLAT_MODE ""]
set dry_run [setting FLAT_DRY_RUN 0]
if {$mode ni {func shift}} {
    cannot_run "FLAT_MODE must be func or shift"
}
if {![info exists ::env(FLOW_HOME)]} {
    cannot_run "FLOW_HOME is not set"
}
source [file join [file dirname [info script]] lanes.tcl]
set lanes_built [built_lanes FLAT_LANES]
set report [required FLAT_REPORT]
set paths [required FLAT_PATHS]

# NETLISTS AND PARASITICS
# The final netlists and their extracted parasitics. A dry run takes the latest stage of each
# level instead and times it without parasitics, which shows the constraints and the links only.
proc latest_netlist {folder} {
    set found ""
    foreach stage {final 5_route 4_cts 3_place} {
        set path $folder/$stage.v
        if {![file isfile $path]} continue
        if {$found ne "" && [file mtime $path] > [file mtime $found]} {
            puts "flat_timing: $found is older than $path, so it is from an earlier build and is skipped"
            set found ""
        }
        if {$found eq ""} { set found $path }
    }
    if {$found eq ""} {
        cannot_run "$folder has no netlist"
    }
    return $found
}

proc level_dir {level} {
    required FLAT_[string toupper $level]_DIR
}

set netlists {}
set spefs {}
set unextracted {}
foreach level {tile slice} {
    set upper [string toupper $level]
    set netlist [setting ${upper}_NETLIST ""]
    set spef [setting ${upper}_SPEF ""]
    if {$spef eq ""} { set spef [level_dir $level]/final.spef }
    if {![file isfile $spef]} {
        lappend unextracted $spef
        if {$dry_run && $netlist eq ""} {
            set netlist [latest_netlist [level_dir $level]]
        }
    }
    if {$netlist eq ""} { set netlist [level_dir $level]/final.v }
    dict set netlists $level $netlist
    dict set spefs $level $spef
}
dict for {level netlist} $netlists {
    puts "flat_timing: $level netlist [need_file $netlist]"
}

# LANES
# The slice's lanes from its netlist's instance names, and the tile's die around the slice abstract,
# both read as text before the netlists are linked.
set slice_lef [need_file [required FLAT_SLICE_LEF]]
set tile_def [setting FLAT_TILE_DEF [file rootname [dict get $netlists tile]].def]
set wires [expr {[llength $unextracted] ? "no parasitics" : [join [dict values $spefs] {, }]}]
puts "measured: [dict get $netlists tile], [dict get $netlists slice], $wires, $tile_def, $slice_lef"
set lanes [netlist_lanes [dict get $netlists slice]]
lane_guard [expr {[llength $lanes] == $lanes_built}] \
    "[llength $lanes] triplet lanes ([join $lanes {, }]) in [dict get $netlists slice], $lanes_built built"
lassign [outline_fits {*}[def_die $tile_def] {*}[lef_size $slice_lef force_slice]] fits text
lane_guard $fits "$tile_def against $slice_lef: $text"

# Without parasitics only a dry run goes on.
if {[llength $unextracted]} {
    puts "flat_timing: unextracted, [join $unextracted { and }] missing"
    if {!$dry_run} {
        cannot_run "the levels have no extracted parasitics yet (FLAT_DRY_RUN=1 times the latest netlists without them)"
    }
}

# VIEWS
# Cells and the PLL at each corner; the SRAMs have one typical view for both.
source flow/lib/setup.tcl
read_physical_views
read_lef [need_file views/pll/tile_pll.lef]
read_timing_corners {SS FF}
read_liberty -corner ss [need_file views/pll/tile_pll_ss.lib]
read_liberty -corner ff [need_file views/pll/tile_pll_ff.lib]

read_verilog [dict get $netlists slice]
read_verilog [dict get $netlists tile]
link_design -hier tersoff_tile
foreach corner {sw nw se ne} {
    if {[llength [get_cells -quiet u_slice_$corner/*]] == 0} {
        cannot_run "u_slice_$corner is not linked to the slice netlist"
    }
}

if {![llength $unextracted]} {
    read_spef [dict get $spefs tile]
    foreach corner {sw nw se ne} {
        read_spef -path u_slice_$corner [dict get $spefs slice]
    }
    report_parasitic_annotation
}

# The trees are built, so the port budgets count from the registers' mean arrival (reference pins).
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC constraints/tile_$mode.sdc]]
set_propagated_clock [all_clocks]

# SLACK
proc figure {name value} {
    puts [format "FIGURE %s %.1f" $name $value]
}

set negative 0
foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    foreach value [list $setup $hold] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            cannot_run "no constrained path at $corner in $mode"
        }
    }
    figure flat_${mode}_${corner}_setup_wns_ps [expr {min($setup, 0.0)}]
    figure flat_${mode}_${corner}_setup_tns_ps $setup_tns
    figure flat_${mode}_${corner}_hold_wns_ps [expr {min($hold, 0.0)}]
    figure flat_${mode}_${corner}_hold_tns_ps $hold_tns
    puts [format "flat_timing: %s %s worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
        incr negative
    }
}

file mkdir [file dirname $report]
sta::redirect_file_begin $report
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "flat_timing: worst paths in $report"

# INTERFACE GROUPS
# Each group is a list of option, object kind and name patterns for find_timing_paths, which
# searches as report_checks does.
set groups {}
foreach corner {sw nw se ne} {
    set slice u_slice_$corner
    lappend groups slice_${corner}_in [list -through pins "$slice/feed_valid $slice/feed_data* $slice/partial_ready"]
    lappend groups slice_${corner}_out [list -through pins "$slice/feed_ready $slice/partial_valid $slice/partial_data*"]
}
lappend groups ring_in {-from ports {ring_in_valid ring_in_data*} -to cells u_ring_north.*}
lappend groups ring_north_south {-from cells u_ring_north.* -to cells u_ring_south.*}
lappend groups ring_out {-from cells u_ring_south.* -to ports {ring_out_valid ring_out_data*}}
lappend groups atom_in {-from ports {atom_in_valid atom_in_data*} -to cells u_atom_port.*}
lappend groups atom_port_fifo {-from cells u_atom_port.* -to cells u_atom_fifo.*}
lappend groups atom_fifo_room {-from cells u_atom_fifo.* -to cells u_atom_port.*}
lappend groups force_done {-from ports force_out_ready -to cells u_atom_port.done_seen*}
lappend groups atom_in_ready {-to ports atom_in_ready}
lappend groups force_out {-from cells u_force_fifo.* -to ports {force_out_valid force_out_data*}}
lappend groups force_out_ready {-from ports force_out_ready}

set lines {}
set unmatched {}
proc unmatched {group why} {
    puts "FAIL  flat_paths: $group $why"
    lappend ::lines [format "%-20s FAIL  %s" $group $why]
    if {$group ni $::unmatched} { lappend ::unmatched $group }
}

# A pattern that matches nothing would drop its option and widen the search, so it fails the group.
proc group_options {group spec} {
    set options {}
    foreach {option kind patterns} $spec {
        set objects {}
        foreach pattern $patterns {
            set found [get_$kind -quiet $pattern]
            if {[llength $found] == 0} {
                unmatched $group "finds no $kind named $pattern"
                return ""
            }
            lappend objects {*}$found
        }
        lappend options $option $objects
    }
    return $options
}

proc worst_path {group options check} {
    lassign [dict get {setup {max ss} hold {min ff}} $check] delay scene
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack {*}$options] 0]
    if {$path eq ""} {
        unmatched $group "matches no $check path"
        return ""
    }
    format "%s %8.1f  %s -> %s" $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

foreach {group spec} $groups {
    set options [group_options $group $spec]
    if {$options eq ""} continue
    set setup [worst_path $group $options setup]
    set hold [worst_path $group $options hold]
    if {$setup ne "" && $hold ne ""} {
        lappend lines [format "%-20s %s   %s" $group $setup $hold]
    }
}

# CLOCK TRUNK
# The core tree runs from the PLL output in func and from the reference pin through the bypass mux
# in shift.
lassign [dict get {func {core_clk u_pll/clk_out} shift {ref_clk pll_ref_clk}} $mode] core_clock clock_root

proc clock_line {group root pins} {
    set late ""
    set early ""
    foreach pin $pins {
        set latest [get_property $pin arrival_max_rise]
        set earliest [get_property $pin arrival_min_rise]
        foreach value [list $latest $earliest] {
            if {![string is double -strict $value] || abs($value) > 1e20} {
                unmatched $group "has no clock arrival at [get_full_name $pin]"
                return ""
            }
        }
        if {$late eq "" || $latest > $late} { set late $latest; set late_pin [get_full_name $pin] }
        if {$early eq "" || $earliest < $early} { set early $earliest; set early_pin [get_full_name $pin] }
    }
    if {$late eq ""} {
        unmatched $group "has no clock pin"
        return ""
    }
    format "%-20s late %8.1f  %s -> %s   early %8.1f  %s -> %s" $group $late $root $late_pin $early $root $early_pin
}

# A hierarchical pin reads the arrival at its net's driver, without the wire to the boundary, so
# each slice is measured at the loads of its clock port inside it.
foreach corner {sw nw se ne} {
    set loads {}
    if {[llength [get_pins -quiet u_slice_$corner/core_clk]]} {
        foreach pin [get_pins -of_objects [get_nets u_slice_$corner/core_clk]] {
            if {[string match u_slice_$corner/* [get_full_name $pin]] && ![get_property $pin is_hierarchical]
                && [get_property $pin direction] eq "input"} {
                lappend loads $pin
            }
        }
    }
    set line [clock_line clock_slice_$corner $clock_root $loads]
    if {$line ne ""} { lappend lines $line }
}

# The PLL's reference pin counts as a register clock pin in shift, so the PLL is left out.
set top_registers {}
if {[llength [get_clocks -quiet $core_clock]]} {
    foreach pin [all_registers -clock_pins -clock [get_clocks $core_clock]] {
        if {![string match u_slice_* [get_full_name $pin]] && ![string match u_pll/* [get_full_name $pin]]} {
            lappend top_registers $pin
        }
    }
}
set line [clock_line clock_top_registers $clock_root $top_registers]
if {$line ne ""} { lappend lines $line }

file mkdir [file dirname $paths]
set out [open $paths w]
puts $out "Flat interface paths, $mode mode: worst setup slack at ss and hold slack at ff, in ps"
puts $out "Clock lines: rising arrival of $core_clock from $clock_root, latest (late) and earliest (early) of both corners, in ps"
puts $out "Netlists [dict get $netlists tile] and [dict get $netlists slice][expr {[llength $unextracted] ? ", no parasitics" : ""}]"
puts $out ""
puts $out [join $lines \n]
close $out
puts "flat_timing: interface groups in $paths"

set status 0
if {[llength $unmatched]} {
    puts "FAIL  flat_timing: no path in $mode for [join $unmatched {, }]"
    set status 1
}
if {[llength $unextracted]} {
    puts "flat_timing: dry run of $mode without parasitics, so these are not timing figures"
    exit $status
}
if {$negative} {
    puts "FAIL  flat_timing: negative slack in $mode"
    set status 1
}
if {$status == 0} {
    puts "PASS  flat_timing: no negative slack in $mode at ss and ff"
}
exit $status
