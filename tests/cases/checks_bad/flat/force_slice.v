// Slice of two flops in a loop, whose extracted net between them is far too slow for the core clock.
module force_slice (core_clk);
  input core_clk;
  wire slow;
  wire back;

  DFFHQNx1_ASAP7_75t_R \g_lane[0].first  (.CLK(core_clk), .D(back), .QN(slow));
  DFFHQNx1_ASAP7_75t_R second (.CLK(core_clk), .D(slow), .QN(back));
endmodule
