// Slice netlist of two scan flops a chain, in which the second flop of chain 5 takes the chain's
// input directly, so that the first one is on no chain.
module force_slice (core_clk, core_rst_n, feed_valid, feed_data, feed_ready, partial_valid, partial_data,
    partial_ready, test_mode, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input feed_valid;
  input [127:0] feed_data;
  output feed_ready;
  output partial_valid;
  output [159:0] partial_data;
  input partial_ready;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [7:0] middle;

  SDFHx1_ASAP7_75t_R \g_lane[0].chain0_0  (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[0]), .QN(middle[0]));
  SDFHx1_ASAP7_75t_R chain0_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[0]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R chain1_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[1]), .QN(middle[1]));
  SDFHx1_ASAP7_75t_R chain1_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[1]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R chain2_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[2]), .QN(middle[2]));
  SDFHx1_ASAP7_75t_R chain2_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[2]), .QN(scan_out[2]));
  SDFHx1_ASAP7_75t_R chain3_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[3]), .QN(middle[3]));
  SDFHx1_ASAP7_75t_R chain3_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[3]), .QN(scan_out[3]));
  SDFHx1_ASAP7_75t_R chain4_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[4]), .QN(middle[4]));
  SDFHx1_ASAP7_75t_R chain4_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[4]), .QN(scan_out[4]));
  SDFHx1_ASAP7_75t_R chain5_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[5]), .QN(middle[5]));
  SDFHx1_ASAP7_75t_R chain5_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[5]), .QN(scan_out[5]));
  SDFHx1_ASAP7_75t_R chain6_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[6]), .QN(middle[6]));
  SDFHx1_ASAP7_75t_R chain6_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[6]), .QN(scan_out[6]));
  SDFHx1_ASAP7_75t_R chain7_0 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(scan_in[7]), .QN(middle[7]));
  SDFHx1_ASAP7_75t_R chain7_1 (.CLK(core_clk), .D(feed_valid), .SE(scan_en), .SI(middle[7]), .QN(scan_out[7]));
endmodule
