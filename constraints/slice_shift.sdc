# SHIFT CLOCK
# In shift mode the tile's bypass mux feeds core_clk from the 100 MHz reference.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# MODE
# Shift mode: test_mode high for the whole scan test.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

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

# PORTS
# The tester drives and samples every port 4 ns from the mean register clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set tester_inputs [get_ports {core_rst_n feed_valid feed_data* partial_ready scan_in*}]
set_input_delay {*}$core -max 4000 $tester_inputs
set_input_delay {*}$core -min 0 $tester_inputs

set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
