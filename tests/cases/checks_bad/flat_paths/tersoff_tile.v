// Tile of the PLL, four slices, the ring stations and the stream FIFOs, whose ring_out pins are tied low.
module tersoff_tile (pll_ref_clk, fabric_clk, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
    atom_in_valid, atom_in_data, atom_in_ready, force_out_valid, force_out_data, force_out_ready);
  input pll_ref_clk;
  input fabric_clk;
  input ring_in_valid;
  input [0:0] ring_in_data;
  output ring_out_valid;
  output [0:0] ring_out_data;
  input atom_in_valid;
  input [0:0] atom_in_data;
  output atom_in_ready;
  output force_out_valid;
  output [0:0] force_out_data;
  input force_out_ready;
  wire pll_clk;
  wire core_top;
  wire core_slices;
  wire feed_valid;
  wire partial_ready;
  wire ring_mid_valid;
  wire ring_mid_data;
  wire south_valid;
  wire south_data;
  wire atom_valid_q;
  wire atom_data_q;
  wire force_ready_q;
  wire [0:0] feed_data;
  wire feed_ready_sw;
  wire partial_valid_sw;
  wire [0:0] partial_data_sw;
  wire ready_seen_sw;
  wire valid_seen_sw;
  wire data_seen_sw;
  wire feed_ready_nw;
  wire partial_valid_nw;
  wire [0:0] partial_data_nw;
  wire ready_seen_nw;
  wire valid_seen_nw;
  wire data_seen_nw;
  wire feed_ready_se;
  wire partial_valid_se;
  wire [0:0] partial_data_se;
  wire ready_seen_se;
  wire valid_seen_se;
  wire data_seen_se;
  wire feed_ready_ne;
  wire partial_valid_ne;
  wire [0:0] partial_data_ne;
  wire ready_seen_ne;
  wire valid_seen_ne;
  wire data_seen_ne;

  tile_pll u_pll (.ref_clk(pll_ref_clk), .clk_out(pll_clk));
  BUFx4_ASAP7_75t_R clock_top (.A(pll_clk), .Y(core_top));
  BUFx4_ASAP7_75t_R clock_slices (.A(pll_clk), .Y(core_slices));

  DFFHQNx1_ASAP7_75t_R \u_distributor.feed_valid  (.CLK(core_top), .D(feed_valid), .QN(feed_valid));
  DFFHQNx1_ASAP7_75t_R \u_distributor.feed_data  (.CLK(core_top), .D(feed_data[0]), .QN(feed_data[0]));
  DFFHQNx1_ASAP7_75t_R \u_reduction.partial_ready  (.CLK(core_top), .D(partial_ready), .QN(partial_ready));
  force_slice u_slice_sw (.core_clk(core_slices), .feed_valid(feed_valid), .feed_data(feed_data),
    .feed_ready(feed_ready_sw), .partial_valid(partial_valid_sw), .partial_data(partial_data_sw),
    .partial_ready(partial_ready));
  DFFHQNx1_ASAP7_75t_R \u_distributor.ready_seen_sw  (.CLK(core_top), .D(feed_ready_sw), .QN(ready_seen_sw));
  DFFHQNx1_ASAP7_75t_R \u_reduction.valid_seen_sw  (.CLK(core_top), .D(partial_valid_sw), .QN(valid_seen_sw));
  DFFHQNx1_ASAP7_75t_R \u_reduction.data_seen_sw  (.CLK(core_top), .D(partial_data_sw[0]), .QN(data_seen_sw));
  force_slice u_slice_nw (.core_clk(core_slices), .feed_valid(feed_valid), .feed_data(feed_data),
    .feed_ready(feed_ready_nw), .partial_valid(partial_valid_nw), .partial_data(partial_data_nw),
    .partial_ready(partial_ready));
  DFFHQNx1_ASAP7_75t_R \u_distributor.ready_seen_nw  (.CLK(core_top), .D(feed_ready_nw), .QN(ready_seen_nw));
  DFFHQNx1_ASAP7_75t_R \u_reduction.valid_seen_nw  (.CLK(core_top), .D(partial_valid_nw), .QN(valid_seen_nw));
  DFFHQNx1_ASAP7_75t_R \u_reduction.data_seen_nw  (.CLK(core_top), .D(partial_data_nw[0]), .QN(data_seen_nw));
  force_slice u_slice_se (.core_clk(core_slices), .feed_valid(feed_valid), .feed_data(feed_data),
    .feed_ready(feed_ready_se), .partial_valid(partial_valid_se), .partial_data(partial_data_se),
    .partial_ready(partial_ready));
  DFFHQNx1_ASAP7_75t_R \u_distributor.ready_seen_se  (.CLK(core_top), .D(feed_ready_se), .QN(ready_seen_se));
  DFFHQNx1_ASAP7_75t_R \u_reduction.valid_seen_se  (.CLK(core_top), .D(partial_valid_se), .QN(valid_seen_se));
  DFFHQNx1_ASAP7_75t_R \u_reduction.data_seen_se  (.CLK(core_top), .D(partial_data_se[0]), .QN(data_seen_se));
  force_slice u_slice_ne (.core_clk(core_slices), .feed_valid(feed_valid), .feed_data(feed_data),
    .feed_ready(feed_ready_ne), .partial_valid(partial_valid_ne), .partial_data(partial_data_ne),
    .partial_ready(partial_ready));
  DFFHQNx1_ASAP7_75t_R \u_distributor.ready_seen_ne  (.CLK(core_top), .D(feed_ready_ne), .QN(ready_seen_ne));
  DFFHQNx1_ASAP7_75t_R \u_reduction.valid_seen_ne  (.CLK(core_top), .D(partial_valid_ne), .QN(valid_seen_ne));
  DFFHQNx1_ASAP7_75t_R \u_reduction.data_seen_ne  (.CLK(core_top), .D(partial_data_ne[0]), .QN(data_seen_ne));

  DFFHQNx1_ASAP7_75t_R \u_ring_north.out_valid  (.CLK(fabric_clk), .D(ring_in_valid), .QN(ring_mid_valid));
  DFFHQNx1_ASAP7_75t_R \u_ring_north.out_data[0]  (.CLK(fabric_clk), .D(ring_in_data[0]), .QN(ring_mid_data));
  DFFHQNx1_ASAP7_75t_R \u_ring_south.out_valid  (.CLK(fabric_clk), .D(ring_mid_valid), .QN(south_valid));
  DFFHQNx1_ASAP7_75t_R \u_ring_south.out_data[0]  (.CLK(fabric_clk), .D(ring_mid_data), .QN(south_data));
  TIELOx1_ASAP7_75t_R ring_out_valid_tie (.L(ring_out_valid));
  TIELOx1_ASAP7_75t_R ring_out_data_tie (.L(ring_out_data[0]));

  DFFHQNx1_ASAP7_75t_R \u_atom_fifo.wr_valid  (.CLK(fabric_clk), .D(atom_in_valid), .QN(atom_valid_q));
  DFFHQNx1_ASAP7_75t_R \u_atom_fifo.storage[0]  (.CLK(fabric_clk), .D(atom_in_data[0]), .QN(atom_data_q));
  DFFHQNx1_ASAP7_75t_R \u_atom_fifo.wr_ready  (.CLK(fabric_clk), .D(atom_valid_q), .QN(atom_in_ready));
  DFFHQNx1_ASAP7_75t_R \u_force_fifo.rd_ready  (.CLK(fabric_clk), .D(force_out_ready), .QN(force_ready_q));
  DFFHQNx1_ASAP7_75t_R \u_force_fifo.rd_valid  (.CLK(fabric_clk), .D(force_ready_q), .QN(force_out_valid));
  DFFHQNx1_ASAP7_75t_R \u_force_fifo.rd_data  (.CLK(fabric_clk), .D(force_out_data[0]), .QN(force_out_data[0]));
endmodule
