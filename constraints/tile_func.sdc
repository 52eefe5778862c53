# CORE CLOCK
# The core clock starts at the PLL output pin, ahead of the bypass mux, so that its
# insertion counts from there.
create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 21.5 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fabric_clk -period 800 [get_ports fabric_clk]
set_clock_uncertainty -setup 24 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks fabric_clk]

# APB CLOCK
create_clock -name apb_clk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# PLL REFERENCE
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]

# MODE
# Functional mode: the bypass mux selects the PLL, and clock gates and resets are not bypassed.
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

# The SRAM macros have a typical view only and the PLL's views are estimates, so they take
# twice the cells' margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */tile_pll}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram7_2048x39 */tile_pll}]

source /opt/signoff/sdc.tcl

# ATOM AND FORCE STREAMS
set fabric [at_mean_arrival fabric_clk]

set stream_inputs [get_ports {atom_in_valid atom_in_data* force_out_ready}]
set_input_delay {*}$fabric -max 360 $stream_inputs
set_input_delay {*}$fabric -min 0 $stream_inputs

set stream_outputs [get_ports {atom_in_ready force_out_valid force_out_data*}]
set_output_delay {*}$fabric -max 320 $stream_outputs
set_output_delay {*}$fabric -min 0 $stream_outputs

# POSITION RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$fabric -max 400 $ring_inputs
set_input_delay {*}$fabric -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$fabric -max 400 $ring_outputs
set_output_delay {*}$fabric -min 0 $ring_outputs

# APB
set apb [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs

set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# RESETS
# The resets assert asynchronously into each domain's reset synchronizer. The bound is the
# shortest period of the domains that each one reaches, and hold has no meaning there.
set_max_delay 714 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n apb_presetn}]
set_max_delay 800 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n apb_presetn ring_rst_n}]

# PLL LOCK
# Lock is asynchronous and is brought into the core and APB domains by synchronizers.
set_max_delay 714 -ignore_clock_latency -through [get_pins u_pll/lock]
set_false_path -hold -through [get_pins u_pll/lock]

# CLOCK DOMAIN CROSSINGS
# Core, fabric and APB are asynchronous. Each crossing goes through a synchronizer (Gray
# pointers of the FIFOs, the APB handshake, status flags), so a path is bounded by the
# faster period at either end and hold across the crossing has no meaning.
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# SCAN
# Chains 0 to 36 shift on the core clock, 37 and 38 on the fabric clock and 39 on the APB clock.
set core [at_mean_arrival core_clk]
foreach {arrival first_chain last_chain} [list $core 0 36 $fabric 37 38 $apb 39 39] {
    set scan_inputs {}
    set scan_outputs {}
    for {set chain $first_chain} {$chain <= $last_chain} {incr chain} {
        lappend scan_inputs scan_in\[$chain\]
        lappend scan_outputs scan_out\[$chain\]
    }
    set_input_delay {*}$arrival 0 [get_ports $scan_inputs]
    set_output_delay {*}$arrival 0 [get_ports $scan_outputs]
}

# The scan ports carry data in shift mode only. With scan_en held low every chain
# captures functional data, so nothing from scan_in is sampled and scan_out is unused.
set_false_path -from [get_ports scan_in*]
# Same reason as above: the tester reads scan_out in shift mode only.
set_false_path -to [get_ports scan_out*]
