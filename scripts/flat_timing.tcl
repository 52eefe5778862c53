# Flat timing of the tile with its four slices, in one mode at the slow and fast corners:
# FLAT_MODE=func or shift. Optional: TILE_NETLIST, SLICE_NETLIST, TILE_SPEF, SLICE_SPEF, FLAT_SDC,
# FLAT_REPORT (worst paths), FLAT_DRY_RUN=1 (time without parasitics where none are extracted).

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

# NETLISTS AND PARASITICS
# The final netlists and their extracted parasitics. A dry run takes the latest stage of each
# level instead and times it without parasitics, which shows the constraints and the links only.
proc latest_netlist {level} {
    set found ""
    foreach stage {final 5_route 4_cts 3_place} {
        set path build/$level/$stage.v
        if {![file isfile $path]} continue
        if {$found ne "" && [file mtime $path] > [file mtime $found]} {
            puts "flat_timing: $found is older than $path, so it is from an earlier build and is skipped"
            set found ""
        }
        if {$found eq ""} { set found $path }
    }
    if {$found eq ""} {
        cannot_run "build/$level has no netlist"
    }
    return $found
}

set netlists {}
set spefs {}
set unextracted {}
foreach level {tile slice} {
    set upper [string toupper $level]
    set netlist [setting ${upper}_NETLIST build/$level/final.v]
    set spef [setting ${upper}_SPEF build/$level/final.spef]
    if {![file isfile $spef]} {
        lappend unextracted $spef
        if {$dry_run && ![info exists ::env(${upper}_NETLIST)]} {
            set netlist [latest_netlist $level]
        }
    }
    dict set netlists $level $netlist
    dict set spefs $level $spef
}
if {[llength $unextracted]} {
    puts "flat_timing: unextracted, [join $unextracted { and }] missing"
    if {!$dry_run} {
        cannot_run "the levels have no extracted parasitics yet (FLAT_DRY_RUN=1 times the latest netlists without them)"
    }
}
dict for {level netlist} $netlists {
    puts "flat_timing: $level netlist [need_file $netlist]"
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

set report [setting FLAT_REPORT build/checks/flat_$mode.rpt]
file mkdir [file dirname $report]
sta::redirect_file_begin $report
report_checks -path_delay max -scenes ss -group_path_count 5 -format full_clock_expanded -digits 1
report_checks -path_delay min -scenes ff -group_path_count 5 -format full_clock_expanded -digits 1
sta::redirect_file_end
puts "flat_timing: worst paths in $report"

if {[llength $unextracted]} {
    puts "flat_timing: dry run of $mode without parasitics, so these are not timing figures"
    exit 0
}
if {$negative} {
    puts "FAIL  flat_timing: negative slack in $mode"
    exit 1
}
puts "PASS  flat_timing: no negative slack in $mode at ss and ff"
exit 0
