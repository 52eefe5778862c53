source flow/lib/setup.tcl
source flow/lib/eco.tcl
source flow/slice/setup.tcl

# A timing ECO on the routed slice: hold and setup repair on extracted parasitics.
read_physical_views
read_timing_corners {SS FF}
read_db $slice_dir/$::env(ECO_STAGE).odb
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use
set ::clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
read_corner_parasitics $::env(ECO_PARASITICS)

eco_begin
repair_timing -setup -hold -hold_margin 5
eco_end
save_stage $slice_dir eco
