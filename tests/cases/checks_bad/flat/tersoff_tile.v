// Tile of the PLL and four slices on its clock.
module tersoff_tile (pll_ref_clk);
  input pll_ref_clk;
  wire core_clk;

  tile_pll u_pll (.ref_clk(pll_ref_clk), .clk_out(core_clk));
  force_slice u_slice_sw (.core_clk(core_clk));
  force_slice u_slice_nw (.core_clk(core_clk));
  force_slice u_slice_se (.core_clk(core_clk));
  force_slice u_slice_ne (.core_clk(core_clk));
endmodule
