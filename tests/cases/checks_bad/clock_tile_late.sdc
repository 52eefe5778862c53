create_clock -name core_clk -period 714 [get_pins u_pll/clk_out]
set_clock_latency -source 60 [get_clocks core_clk]
