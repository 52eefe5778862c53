# gatesyn tools/synth.tcl top=T out=DIR sdc=FILE [blackbox=M,..] [lib=FILE,..] [threads=N] [stages=DIR] FILES..

set options [dict create blackbox "" lib "" threads 8 effort medium stages ""]
set sources {}
foreach word $argv {
    if {[regexp {^(\w+)=(.*)$} $word -> key value]} {
        dict set options $key $value
    } else {
        lappend sources $word
    }
}
foreach key {top out sdc} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
}
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out
set_thread_count [dict get $options threads]

# LIBRARIES
# Slow corner only. LVT comes first, so it gives the flops, clock gates and clock buffers; RVT and SLVT
# are mixed in where timing asks for them.
set platform $env(FLOW_HOME)/platforms/asap7
set libdir $platform/lib/NLDM
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach family {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                    SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        lappend libraries $libdir/asap7sc7p5t_[format $family $vt]
    }
}
# macros last, since the first library sets the units
foreach macro {fakeram7_256x32 fakeram7_128x64 fakeram_256x128 fakeram7_256x256 fakeram7_2048x39} {
    lappend libraries $libdir/$macro.lib
}
foreach extra [split [dict get $options lib] ,] {
    if {$extra ne ""} { lappend libraries $extra }
}
foreach library $libraries {
    read_liberty $library
}

# The equivalence check reads the same libraries.
set list_file [open $out/synth_libraries.txt w]
foreach library $libraries {
    puts $list_file [file normalize $library]
}
close $list_file

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# CELLS
# DFFHQx4 has no scan twin: barring it maps every flop to DFFHQN, which the scan swap turns into SDFH.
# Scan flops and clock gates come in only by instantiation or by the scan swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF* ICG*}

# DESIGN RULES
# Registers keep their names and polarity, so the sign-off's RTL check and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach box [split [dict get $options blackbox] ,] {
    if {$box ne ""} { lappend rtl_options -blackbox $box }
}
read_rtl {*}$rtl_options {*}$sources

# CONSTRAINTS
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Instantiated clock gates stay, also where the enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} { set_dont_touch $gates }

# BUILD
# A higher price on leaky cells holds SLVT to about an eighth of the cells (the specification allows 35%),
# which leaves room for the swaps of timing repair in layout.
set_layout_estimate -figures {leak_price 0.3}
# The inner stages guide the equivalence check and leave the netlist as it is.
set build_options [list -effort [dict get $options effort]]
if {[dict get $options stages] ne ""} {
    lappend build_options -stages [dict get $options stages]
}
synthesize {*}$build_options

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_memories > $out/synth_memories.txt
write_netlist $out/synth.v
