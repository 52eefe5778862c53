source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/slice/setup.tcl

read_physical_views
read_timing_corners {SS FF}
read_db $slice_dir/5_1_global_route.odb
set ::clock_tree_built 1
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The guides come again from the repaired placement of the global-route stage.
route_globally $slice_dir/reports/5_route_congestion.rpt $route_adjustments

# DETAILED ROUTE
detailed_route -output_drc $slice_dir/reports/5_route_drc.rpt -verbose 1
set violations [route_violations $slice_dir/reports/5_route_drc.rpt]
puts "route: $violations detailed-route violations"

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

estimate_parasitics -global_routing
report_routed $slice_dir/reports/5_route.txt
save_stage $slice_dir 5_route
save_stage $slice_dir final
write_verilog $slice_dir/final.v
