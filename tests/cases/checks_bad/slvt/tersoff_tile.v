// Tile netlist of four slices and one RVT buffer.
module tersoff_tile (fabric_clk, atom_in_valid, atom_in_ready);
  input fabric_clk;
  input atom_in_valid;
  output atom_in_ready;
  wire [3:0] ready;

  BUFx2_ASAP7_75t_R drive (.A(ready[0]), .Y(atom_in_ready));
  force_slice u_slice_sw (.core_clk(fabric_clk), .feed_valid(atom_in_valid), .feed_ready(ready[0]));
  force_slice u_slice_nw (.core_clk(fabric_clk), .feed_valid(atom_in_valid), .feed_ready(ready[1]));
  force_slice u_slice_se (.core_clk(fabric_clk), .feed_valid(atom_in_valid), .feed_ready(ready[2]));
  force_slice u_slice_ne (.core_clk(fabric_clk), .feed_valid(atom_in_valid), .feed_ready(ready[3]));
endmodule
