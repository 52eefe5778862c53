create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
create_clock -name ref_clk -period 10000 [get_ports pll_ref_clk]
