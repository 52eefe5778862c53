source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/slice/setup.tcl

read_physical_views
read_timing_corners {SS FF}
read_db $slice_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The floorplan is judged here: an overflow stops the flow before detailed routing.
route_globally $slice_dir/reports/5_1_global_route_congestion.rpt $route_adjustments $route_overflow_limit

# REPAIR
# Setup and hold again on the global routes' wires.
estimate_parasitics -global_routing
repair_routed $route_setup_margin $route_hold_margin
report_routed $slice_dir/reports/5_1_global_route.txt
save_stage $slice_dir 5_1_global_route
