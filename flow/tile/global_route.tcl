source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/tile/setup.tcl

read_physical_views
read_lef $slice_lef
read_lef $pll_lef
read_timing_corners {SS FF}
read_liberty -corner ss $slice_lib
read_liberty -corner ff $slice_lib_fast
read_liberty -corner ss $pll_lib
read_liberty -corner ff $pll_lib_fast
read_db $tile_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $tile_sdc
set_wire_settings $top_layer
set_layout_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The floorplan is judged here: any overflow stops the flow before detailed routing.
route_globally $tile_dir/reports/5_1_global_route_congestion.rpt $route_adjustments $route_overflow_limit

# REPAIR
# Setup and hold again on the global routes' wires.
estimate_parasitics -global_routing
repair_routed $route_setup_margin $route_hold_margin
report_routed $tile_dir/reports/5_1_global_route.txt
save_stage $tile_dir 5_1_global_route
