create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
create_clock -name fabric_clk -period 800 [get_ports fabric_clk]
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]

set_input_delay 100 -clock fabric_clk [get_ports {atom_in_valid atom_in_data* force_out_ready ring_in_valid ring_in_data*}]
set_output_delay 100 -clock fabric_clk [get_ports {atom_in_ready force_out_valid force_out_data* ring_out_valid ring_out_data*}]
