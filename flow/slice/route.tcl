source flow/lib/setup.tcl
source flow/lib/route.tcl
source flow/lib/eco.tcl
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
route_globally $slice_dir/reports/5_route_congestion.rpt $route_adjustments $route_overflow_limit

# DETAILED ROUTE
detailed_route -verbose 1

# REPAIR
# Hold and setup again on the extracted wires, which are faster than the estimates of global route;
# only new and resized cells move, and nets whose pins changed are routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
eco_begin
repair_timing -setup -hold -hold_margin $route_hold_margin
eco_end -output_drc $slice_dir/reports/5_route_drc.rpt -verbose 1
set violations [route_violations $slice_dir/reports/5_route_drc.rpt]
puts "route: $violations detailed-route violations"
check_routed

# FILL
filler_placement $fill_cells
connect_supplies
check_placement

# TIMING
# Parasitics extracted from the routed wires, kept for the project's clock and flat timing checks.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_routed $slice_dir/reports/5_route.txt
save_stage $slice_dir 5_route
save_stage $slice_dir final
write_verilog $slice_dir/final.v
write_spef $slice_dir/final.spef
