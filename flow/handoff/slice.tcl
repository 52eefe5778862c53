source flow/lib/setup.tcl
source flow/slice/setup.tcl

set out $::env(HANDOFF_DIR)/slice
set work $::env(HANDOFF_DIR)/work
read_physical_views
read_db $slice_dir/final.odb

# NETLISTS
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# PARASITICS
# The kit has one set of extraction rules, and sign-off times SS, TT and FF on it alike.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$design.spef

# ABSTRACT
# The tile was built and signed off with the abstract of the clock-tree stage. An abstract of the
# routed slice must give the same pins and obstructions, or that view is not true of the layout.
proc lef_body {file} {
    set channel [open $file]
    set lines [lsearch -all -inline -not -regexp [split [read $channel] \n] {^#}]
    close $channel
    return $lines
}

write_abstract_lef -bloat_occupied_layers $work/${design}_routed.lef
set built [lef_body $slice_dir/$design.lef]
set routed [lef_body $work/${design}_routed.lef]
if {$built ne $routed} {
    error "handoff: the abstract of the routed slice differs from $slice_dir/$design.lef"
}
puts "handoff: the routed slice gives the abstract of $slice_dir/$design.lef, [llength $built] lines"
