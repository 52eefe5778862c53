// Slice with one flop on each feed and partial pin.
module force_slice (core_clk, feed_valid, feed_data, feed_ready, partial_valid, partial_data, partial_ready);
  input core_clk;
  input feed_valid;
  input [0:0] feed_data;
  output feed_ready;
  output partial_valid;
  output [0:0] partial_data;
  input partial_ready;
  wire clk;
  wire valid_q;
  wire record_q;
  wire ready_q;

  BUFx4_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk), .Y(clk));
  DFFHQNx1_ASAP7_75t_R in_valid (.CLK(clk), .D(feed_valid), .QN(valid_q));
  DFFHQNx1_ASAP7_75t_R in_record (.CLK(clk), .D(feed_data[0]), .QN(record_q));
  DFFHQNx1_ASAP7_75t_R feed_ready_q (.CLK(clk), .D(valid_q), .QN(feed_ready));
  DFFHQNx1_ASAP7_75t_R partial_valid_q (.CLK(clk), .D(valid_q), .QN(partial_valid));
  DFFHQNx1_ASAP7_75t_R partial_data_q (.CLK(clk), .D(record_q), .QN(partial_data[0]));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].partial_ready_q  (.CLK(clk), .D(partial_ready), .QN(ready_q));
endmodule
