source flow/lib/setup.tcl
source flow/lib/cts.tcl
source flow/slice/setup.tcl

read_physical_views
read_timing_corners {SS FF}
read_db $slice_dir/3_place.odb
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use

# TREE
# Strong LVT buffers on M5 and M6 keep the slice's share of the insertion under 280 ps.
build_clock_tree {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L} BUFx16f_ASAP7_75t_L
connect_supplies

# REPAIR
repair_after_tree $slice_sdc 10
report_clock_tree $slice_dir/reports/4_cts.txt
save_stage $slice_dir 4_cts
write_verilog $slice_dir/4_cts.v
