# CORE CLOCK
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_uncertainty -setup 21.5 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Functional mode: no shift, and the clock gates and resets are not bypassed.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so they take twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram7_128x64 */fakeram_256x128}]

# FEED AND PARTIAL FORCES
# Both sides register every boundary signal, so each side owns half of the period
# from the mean register clock arrival, at all four placements in the tile. The scan
# ports are timed the same way, so the slice's timing views keep their arcs.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set boundary_inputs [get_ports {core_rst_n feed_valid feed_data* partial_ready scan_in*}]
set_input_delay {*}$core -max 357 $boundary_inputs
set_input_delay {*}$core -min 0 $boundary_inputs

set boundary_outputs [get_ports {feed_ready partial_valid partial_data* scan_out*}]
set_output_delay {*}$core -max 357 $boundary_outputs
set_output_delay {*}$core -min 0 $boundary_outputs
