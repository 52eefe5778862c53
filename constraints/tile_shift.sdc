# SHIFT CLOCKS
# The PLL is disabled in test mode and the bypass mux feeds the core tree from the reference,
# so the core registers and the slices shift on ref_clk. The tester drives all three at 100 MHz.
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]
set_clock_uncertainty -setup 300 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# MODE
# Shift mode: test_mode high, so the bypass mux selects the reference clock.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only and the PLL's views are estimates, so they take
# twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */tile_pll}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */tile_pll}]

source /opt/signoff/sdc.tcl

# SCAN PORTS
# Chains 0 to 36 shift on the core tree (ref_clk here), 37 and 38 on the fabric clock and 39 on
# the APB clock. The tester drives and samples every port 4 ns from the mean register arrival.
set core [at_mean_arrival ref_clk]
set fabric [at_mean_arrival fabric_clk]
set apb [at_mean_arrival apb_clk]

foreach {arrival first_chain last_chain} [list $core 0 36 $fabric 37 38 $apb 39 39] {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        lappend scan_inputs scan_in\[$chain\]
        lappend scan_outputs scan_out\[$chain\]
    }
    set_input_delay {*}$arrival -max 4000 [get_ports $scan_inputs]
    set_input_delay {*}$arrival -min 0 [get_ports $scan_inputs]
    set_output_delay {*}$arrival -max 4000 [get_ports $scan_outputs]
    set_output_delay {*}$arrival -min 0 [get_ports $scan_outputs]
}

# FUNCTIONAL PORTS
# The tester holds them during shift, at the same 4 ns.
set fabric_inputs [get_ports {atom_in_valid atom_in_data* force_out_ready ring_in_valid ring_in_data*}]
set_input_delay {*}$fabric -max 4000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs

set fabric_outputs [get_ports {atom_in_ready force_out_valid force_out_data* ring_out_valid ring_out_data*}]
set_output_delay {*}$fabric -max 4000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# The resets assert asynchronously into each domain's reset synchronizer. They keep the
# functional bounds, since the wires are the same, and hold has no meaning there.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n apb_presetn}]
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n apb_presetn ring_rst_n}]

# PLL LOCK
# Lock is asynchronous and is brought into the core and APB domains by synchronizers.
set_max_delay 714 -ignore_clock_latency -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# CLOCK DOMAIN CROSSINGS
# The three shift clocks are asynchronous, and every chain stays within one domain. The
# functional crossings keep their functional bounds, and hold across them has no meaning.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]
