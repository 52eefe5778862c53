source flow/lib/setup.tcl
source flow/lib/place.tcl
source flow/slice/setup.tcl
source flow/scan/stitch.tcl

read_physical_views
read_timing_views SS
read_db $slice_dir/2_floorplan.odb
read_sdc $slice_sdc
set_wire_settings $top_layer
set_layout_dont_use

# GLOBAL PLACEMENT
# Timing-driven placement buffers nets of high fanout, scan_en among them, although the functional
# constraints hold it constant; its tree is built after the chains are stitched.
set_dont_touch [get_nets scan_en]
place_cells $place_density

# SCAN
stitch_scan_chains 8 scan_in scan_out
scan_enable_tree scan_en $scan_enable_buffer $scan_enable_fanout
connect_supplies
detailed_placement

# PORTS
# Every port that switches gets a buffer of its own, which the block's timing view keeps. scan_en
# already meets the first level of its tree.
hook port_buffers
set_dont_touch [get_nets scan_en]
buffer_ports
unset_dont_touch [get_nets scan_en]
connect_supplies

# REPAIR
repair_placed
report_placement $slice_dir/reports/3_place.txt
hook placement_reports $slice_dir 3_place
save_stage $slice_dir 3_place
write_verilog $slice_dir/3_place.v

# CONGESTION
report_congestion $slice_dir/reports/3_place_congestion.rpt
