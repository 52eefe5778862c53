// Slice netlist of four cells, three of them SLVT.
module force_slice (core_clk, feed_valid, feed_ready);
  input core_clk;
  input feed_valid;
  output feed_ready;
  wire state;
  wire next;
  wire held;

  DFFHQNx1_ASAP7_75t_L \g_lane[0].register  (.CLK(core_clk), .D(next), .QN(state));
  INVx2_ASAP7_75t_SL invert (.A(state), .Y(held));
  AND2x2_ASAP7_75t_SL gate (.A(held), .B(feed_valid), .Y(next));
  BUFx2_ASAP7_75t_SL drive (.A(state), .Y(feed_ready));
endmodule
