create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
