source flow/lib/setup.tcl
source flow/slice/setup.tcl

# One corner a session: with several loaded, every view takes the slow clock-to-output.
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
read_physical_views
read_timing_views $corner
read_db $slice_dir/$stage.odb

# The SDC without its driving cells, which would be counted into every arc of the view. The clock
# pin's arcs then carry the tree from the pin to the registers.
set ::clock_tree_built 1
read_sdc $slice_dir/views.sdc
set_wire_settings $top_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $slice_dir/$design.lef
}
write_timing_model -library_name ${design}_[string tolower $corner] \
    $slice_dir/${design}_[string tolower $corner].lib

# The mean register clock latency after the clock pin, from which the slice's port budgets count.
# The tile clocks its own core registers at this latency behind the slice pins.
set latency [open $slice_dir/${design}_[string tolower $corner].latency w]
puts $latency [format %.1f [mean_clock_arrival core_clk]]
close $latency
