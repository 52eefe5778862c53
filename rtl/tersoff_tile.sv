// Tersoff bond-order force tile: memories, distributor, reduction, clocking, APB and four force slices.
module tersoff_tile
  import tersoff_pkg::*;
(
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ring_rst_n,
  input  logic         atom_in_valid,
  input  logic [255:0] atom_in_data,
  output logic         atom_in_ready,
  output logic         force_out_valid,
  output logic [255:0] force_out_data,
  input  logic         force_out_ready,
  input  logic         ring_in_valid,
  input  logic [511:0] ring_in_data,
  output logic         ring_out_valid,
  output logic [511:0] ring_out_data,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         pll_ref_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  localparam int ForceBits = 156;  // fx, fy, fz, index, last, error

  // CLOCKS AND RESETS
  logic       core_clk;
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [3:0] pll_refdiv;
  logic [5:0] pll_fbdiv;
  logic [1:0] pll_postdiv;
  logic       core_reset_n;
  logic       core_abort_n;
  logic       frame_reset_n;
  logic       core_handshake_reset_n;
  logic       fabric_reset_n;
  logic       fabric_core_reset_n;
  logic       fabric_link_reset_n;
  logic       apb_reset_n;
  logic       apb_handshake_reset_n;
  logic       pll_control_reset_n;
  logic       pll_sequence;
  logic       apb_pll_lock;
  logic       apb_core_in_reset;
  logic       apb_fabric_in_reset;

  tile_pll u_pll (
    .ref_clk (pll_ref_clk),
    .enable  (pll_enable),
    .refdiv  (pll_refdiv),
    .fbdiv   (pll_fbdiv),
    .postdiv (pll_postdiv),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  clock_reset u_clock_reset (
    .pll_clk                (pll_clk),
    .pll_lock               (pll_lock),
    .pll_ref_clk            (pll_ref_clk),
    .fabric_clk             (fabric_clk),
    .apb_clk                (apb_pclk),
    .test_mode              (test_mode),
    .core_rst_n             (core_rst_n),
    .fabric_rst_n           (fabric_rst_n),
    .apb_presetn            (apb_presetn),
    .pll_sequence           (pll_sequence),
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .core_abort_n           (core_abort_n),
    .frame_reset_n          (frame_reset_n),
    .core_handshake_reset_n (core_handshake_reset_n),
    .fabric_reset_n         (fabric_reset_n),
    .fabric_core_reset_n    (fabric_core_reset_n),
    .fabric_link_reset_n    (fabric_link_reset_n),
    .apb_reset_n            (apb_reset_n),
    .apb_handshake_reset_n  (apb_handshake_reset_n),
    .pll_control_reset_n    (pll_control_reset_n),
    .apb_pll_lock           (apb_pll_lock),
    .apb_core_in_reset      (apb_core_in_reset),
    .apb_fabric_in_reset    (apb_fabric_in_reset)
  );

  // POSITION RING
  logic         ring_mid_valid;
  logic [511:0] ring_mid_data;

  ring_station u_ring_north (
    .clk       (fabric_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_in_valid),
    .in_data   (ring_in_data),
    .out_valid (ring_mid_valid),
    .out_data  (ring_mid_data)
  );

  ring_station u_ring_south (
    .clk       (fabric_clk),
    .rst_n     (ring_rst_n),
    .in_valid  (ring_mid_valid),
    .in_data   (ring_mid_data),
    .out_valid (ring_out_valid),
    .out_data  (ring_out_data)
  );

  // ATOM STREAM
  logic         atom_room;
  logic         force_done;
  logic         atom_beat_valid;
  logic [255:0] atom_beat_data;
  logic         atom_valid;
  logic [255:0] atom_data;
  logic         atom_ready;

  atom_port u_atom_port (
    .clk        (fabric_clk),
    .rst_n      (fabric_link_reset_n),
    .in_valid   (atom_in_valid),
    .in_data    (atom_in_data),
    .in_ready   (atom_in_ready),
    .room       (atom_room),
    .out_done   (force_done),
    .beat_valid (atom_beat_valid),
    .beat_data  (atom_beat_data)
  );

  // The reserve covers the beats between the FIFO's room decision and their write: one in the
  // port's register and one behind the ready flop.
  async_fifo #(
    .Width   (BEAT_W),
    .Reserve (2)
  ) u_atom_fifo (
    .wr_clk        (fabric_clk),
    .wr_rst_n      (fabric_reset_n),
    .wr_peer_rst_n (fabric_core_reset_n),
    .wr_open       (1'b1),
    .wr_valid      (atom_beat_valid),
    .wr_data       (atom_beat_data),
    .wr_ready      (atom_room),
    .rd_clk        (core_clk),
    .rd_rst_n      (core_reset_n),
    .rd_peer_rst_n (core_abort_n),
    .rd_valid      (atom_valid),
    .rd_data       (atom_data),
    .rd_ready      (atom_ready)
  );

  // FRAME CONTROL
  logic                 position_write;
  logic                 position_bank;
  logic [7:0]           position_write_addr;
  logic [255:0]         position_write_data;
  logic [1:0]           list_write;
  logic [1:0][10:0]     list_write_addr;
  logic [1:0][38:0]     list_write_data;
  logic                 dist_start;
  logic [COUNT_W-1:0]   atom_count;
  logic [COUNT_W-1:0]   owned_count;
  logic [12:0]          list_words;
  logic                 dist_first_record;
  logic                 table_pending;
  logic                 reduce_last_beat;
  logic                 reduce_compute_end;
  logic                 reduce_frame_error;
  logic                 frame_busy;
  logic [31:0]          frame_cycles;
  logic [31:0]          compute_cycles;
  logic [31:0]          frame_count;
  logic                 frame_error_seen;

  frame_control u_frame_control (
    .clk                 (core_clk),
    .rst_n               (frame_reset_n),
    .core_rst_n          (core_reset_n),
    .in_valid            (atom_valid),
    .in_data             (atom_data),
    .in_ready            (atom_ready),
    .position_write      (position_write),
    .position_bank       (position_bank),
    .position_addr       (position_write_addr),
    .position_data       (position_write_data),
    .list_write          (list_write),
    .list_addr           (list_write_addr),
    .list_data           (list_write_data),
    .dist_start          (dist_start),
    .atom_count          (atom_count),
    .owned_count         (owned_count),
    .list_words          (list_words),
    .dist_first_record   (dist_first_record),
    .table_pending       (table_pending),
    .reduce_last_beat    (reduce_last_beat),
    .reduce_compute_end  (reduce_compute_end),
    .reduce_frame_error  (reduce_frame_error),
    .frame_busy          (frame_busy),
    .frame_cycles        (frame_cycles),
    .compute_cycles      (compute_cycles),
    .frame_count         (frame_count),
    .frame_error_seen    (frame_error_seen)
  );

  // MEMORIES
  logic [1:0]         position_read;
  logic [1:0][7:0]    position_read_addr;
  logic [1:0][255:0]  position_read_data;
  logic [1:0]         list_read;
  logic [1:0][10:0]   list_read_addr;
  logic [1:0][38:0]   list_read_data;

  position_cache u_position_cache (
    .clk        (core_clk),
    .write      (position_write),
    .write_bank (position_bank),
    .write_addr (position_write_addr),
    .write_data (position_write_data),
    .read       (position_read),
    .read_addr  (position_read_addr),
    .read_data  (position_read_data)
  );

  neighbor_lists u_neighbor_lists (
    .clk        (core_clk),
    .write      (list_write),
    .write_addr (list_write_addr),
    .write_data (list_write_data),
    .read       (list_read),
    .read_addr  (list_read_addr),
    .read_data  (list_read_data)
  );

  // APB REGISTERS
  logic                      table_valid;
  logic [ENTRY_W-1:0]        table_entry;
  logic [TABLE_SELECT_W-1:0] table_select;
  logic [TABLE_DATA_W-1:0]   table_data;
  logic                      table_ready;

  apb_registers u_apb_registers (
    .apb_clk               (apb_pclk),
    .apb_rst_n             (apb_reset_n),
    .apb_handshake_rst_n   (apb_handshake_reset_n),
    .pll_control_rst_n     (pll_control_reset_n),
    .psel                  (apb_psel),
    .penable               (apb_penable),
    .pwrite                (apb_pwrite),
    .paddr                 (apb_paddr),
    .pwdata                (apb_pwdata),
    .prdata                (apb_prdata),
    .pready                (apb_pready),
    .pslverr               (apb_pslverr),
    .test_mode             (test_mode),
    .pll_lock              (apb_pll_lock),
    .core_in_reset         (apb_core_in_reset),
    .fabric_in_reset       (apb_fabric_in_reset),
    .pll_enable            (pll_enable),
    .pll_refdiv            (pll_refdiv),
    .pll_fbdiv             (pll_fbdiv),
    .pll_postdiv           (pll_postdiv),
    .pll_sequence          (pll_sequence),
    .core_clk              (core_clk),
    .core_handshake_rst_n  (core_handshake_reset_n),
    .frame_cycles          (frame_cycles),
    .compute_cycles        (compute_cycles),
    .frame_count           (frame_count),
    .frame_busy            (frame_busy),
    .frame_error_seen      (frame_error_seen),
    .table_valid           (table_valid),
    .table_entry           (table_entry),
    .table_select          (table_select),
    .table_data            (table_data),
    .table_ready           (table_ready)
  );

  // DISTRIBUTOR
  logic [SLICES-1:0]              feed_valid;
  logic [SLICES-1:0][FEED_W-1:0]  feed_data;
  logic [SLICES-1:0]              feed_ready;
  logic                           dist_error;

  distributor u_distributor (
    .clk            (core_clk),
    .rst_n          (frame_reset_n),
    .core_rst_n     (core_reset_n),
    .start          (dist_start),
    .atom_count     (atom_count),
    .owned_count    (owned_count),
    .list_words     (list_words),
    .first_record   (dist_first_record),
    .frame_error    (dist_error),
    .list_read      (list_read),
    .list_addr      (list_read_addr),
    .list_data      (list_read_data),
    .position_read  (position_read),
    .position_addr  (position_read_addr),
    .position_data  (position_read_data),
    .table_valid    (table_valid),
    .table_entry    (table_entry),
    .table_select   (table_select),
    .table_data     (table_data),
    .table_ready    (table_ready),
    .table_pending  (table_pending),
    .feed_valid     (feed_valid),
    .feed_data      (feed_data),
    .feed_ready     (feed_ready)
  );

  // FORCE SLICES
  logic [SLICES-1:0]                 partial_valid;
  logic [SLICES-1:0][PARTIAL_W-1:0]  partial_data;
  logic [SLICES-1:0]                 partial_ready;

  force_slice u_slice_sw (
    .core_clk      (core_clk),
    .core_rst_n    (frame_reset_n),
    .feed_valid    (feed_valid[0]),
    .feed_data     (feed_data[0]),
    .feed_ready    (feed_ready[0]),
    .partial_valid (partial_valid[0]),
    .partial_data  (partial_data[0]),
    .partial_ready (partial_ready[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:0]),
    .scan_out      (scan_out[7:0])
  );

  force_slice u_slice_nw (
    .core_clk      (core_clk),
    .core_rst_n    (frame_reset_n),
    .feed_valid    (feed_valid[1]),
    .feed_data     (feed_data[1]),
    .feed_ready    (feed_ready[1]),
    .partial_valid (partial_valid[1]),
    .partial_data  (partial_data[1]),
    .partial_ready (partial_ready[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:8]),
    .scan_out      (scan_out[15:8])
  );

  force_slice u_slice_se (
    .core_clk      (core_clk),
    .core_rst_n    (frame_reset_n),
    .feed_valid    (feed_valid[2]),
    .feed_data     (feed_data[2]),
    .feed_ready    (feed_ready[2]),
    .partial_valid (partial_valid[2]),
    .partial_data  (partial_data[2]),
    .partial_ready (partial_ready[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:16]),
    .scan_out      (scan_out[23:16])
  );

  force_slice u_slice_ne (
    .core_clk      (core_clk),
    .core_rst_n    (frame_reset_n),
    .feed_valid    (feed_valid[3]),
    .feed_data     (feed_data[3]),
    .feed_ready    (feed_ready[3]),
    .partial_valid (partial_valid[3]),
    .partial_data  (partial_data[3]),
    .partial_ready (partial_ready[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:24]),
    .scan_out      (scan_out[31:24])
  );

  // The tile's own chains are stitched after placement.
  assign scan_out[39:32] = '0;

  // REDUCTION
  logic                 force_valid;
  logic [ForceBits-1:0] force_beat;
  logic                 force_ready;
  logic [ForceBits-1:0] force_out_beat;

  reduction u_reduction (
    .clk           (core_clk),
    .rst_n         (frame_reset_n),
    .start         (dist_start),
    .atom_count    (atom_count),
    .dist_error    (dist_error),
    .partial_valid (partial_valid),
    .partial_data  (partial_data),
    .partial_ready (partial_ready),
    .out_valid     (force_valid),
    .out_beat      (force_beat),
    .out_ready     (force_ready),
    .compute_end   (reduce_compute_end),
    .last_beat     (reduce_last_beat),
    .frame_error   (reduce_frame_error)
  );

  // FORCE STREAM
  // The fabric side reads on every edge only if eleven entries cover the pointer round trip with
  // the two held for the reduction's pipeline, and the Gray pointers round that up to sixteen.
  async_fifo #(
    .Width   (ForceBits),
    .Depth   (16),
    .Reserve (2)
  ) u_force_fifo (
    .wr_clk        (core_clk),
    .wr_rst_n      (core_reset_n),
    .wr_peer_rst_n (core_abort_n),
    .wr_open       (1'b1),
    .wr_valid      (force_valid),
    .wr_data       (force_beat),
    .wr_ready      (force_ready),
    .rd_clk        (fabric_clk),
    .rd_rst_n      (fabric_reset_n),
    .rd_peer_rst_n (fabric_core_reset_n),
    .rd_valid      (force_out_valid),
    .rd_data       (force_out_beat),
    .rd_ready      (force_out_ready)
  );

  assign force_out_data = {{(BEAT_W - ForceBits){1'b0}}, force_out_beat};
  assign force_done = force_out_valid && force_out_ready && force_out_beat[BEAT_LAST_BIT];

endmodule
