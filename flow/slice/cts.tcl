source flow/lib/setup.tcl
source flow/lib/cts.tcl
source flow/scan/stitch.tcl
source flow/slice/setup.tcl

read_physical_views
read_timing_corners {SS FF}
read_db $slice_dir/3_place.odb
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use

# CLOCK GATES
strengthen_clock_gates $clock_gate_cell
split_clock_gates $clock_cluster_size $clock_gate_span
balance_scan_enable $scan_enable_buffer $scan_enable_fanout

# The functional constraints hold scan_en constant, so repair passes its nets by, and the gate copies'
# scan-enable pins far from their tree's buffers reached 349 ps against 320. Its slew and wire length are
# repaired here with the constant lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_en]

# TREE
build_clock_tree $clock_buffers $clock_root_buffer $clock_cluster_size
clear_clock_buffers_of_macros $clock_buffer_clearance
connect_supplies
set ::clock_tree_built 1
read_sdc $slice_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_insertion $slice_dir/reports/4_cts_insertion.txt core_clk {ss ff}

# REPAIR
# Hold at both corners, setup at the slow one, with the port budgets counted from the tree's mean arrival.
repair_after_tree $slice_sdc $hold_margin
report_insertion $slice_dir/reports/4_cts_insertion_repaired.txt core_clk {ss ff}
report_clock_tree $slice_dir/reports/4_cts.txt

# SHIFT MODE HOLD
# 24 links of the chains ended up to 7.5 ps short at FF before this repair.
repair_shift_hold $slice_shift_sdc $shift_hold_margin
save_stage $slice_dir 4_cts
write_verilog $slice_dir/4_cts.v
