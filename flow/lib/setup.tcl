# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set vt_flavours {L R SL}
set sram_masters {fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram7_256x256 fakeram7_2048x39}

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc read_physical_views {} {
    global platform vt_flavours sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Liberty of one corner (SS, TT or FF) for all three Vt flavours, then the SRAMs, which have a typical view only.
# With a scene name the files belong to that scene of a session with several corners.
proc read_timing_views {corner {scene ""}} {
    global lib_dir sram_masters
    set files {}
    foreach vt {LVT RVT SLVT} {
        foreach family {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                        SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
            lappend files $lib_dir/asap7sc7p5t_[format $family $vt $corner]
        }
    }
    foreach master $sram_masters {
        lappend files $lib_dir/$master.lib
    }
    foreach file $files {
        if {$scene eq ""} {
            read_liberty $file
        } else {
            read_liberty -corner $scene $file
        }
    }
}

# Slow and fast corners in one session, for the stages that repair hold.
proc read_timing_corners {corners} {
    define_corners {*}[lmap corner $corners {string tolower $corner}]
    foreach corner $corners {
        read_timing_views $corner [string tolower $corner]
    }
}

# CELLS
# Weak cells crowd the pins, DFFHQx4 has no scan twin, and clock gates come only from the RTL.
proc set_layout_dont_use {} {
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* ICG*}
}

# WIRES
# The kit's clock wire figure is M2-like (51 ohm/um); the tree runs on M5 and above, so M5 is used instead.
proc set_wire_settings {top_layer} {
    global platform
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
    global_connect
}

# HOOKS
# Settings of the layout tool that OpenROAD lacks come from a hook file named by LAYOUT_HOOKS; without it
# the flow runs on OpenROAD's commands alone.
proc hook {name args} {
    if {![info exists ::env(LAYOUT_HOOKS)]} { return "" }
    if {[info commands hook_$name] eq ""} { uplevel #0 [list source $::env(LAYOUT_HOOKS)] }
    if {[info commands hook_$name] eq ""} { return "" }
    hook_$name {*}$args
}

# STAGES
# Every stage leaves a database for the router and a DEF for the viewer and the sign-off.
proc save_stage {dir name} {
    write_db $dir/$name.odb
    write_def $dir/$name.def
}

proc report_to {file script} {
    sta::redirect_file_begin $file
    try {
        uplevel 1 $script
    } finally {
        sta::redirect_file_end
    }
}
