// Register stage of the atom port at the west pins, with the frame gate and the ready flop.
module atom_port
  import tersoff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic [BEAT_W-1:0] in_data,
  output logic              in_ready,
  input  logic              room,        // the atom FIFO can take three more beats
  input  logic              out_done,    // the last force beat of a frame leaves the tile
  output logic              beat_valid,
  output logic [BEAT_W-1:0] beat_data
);

  logic take;
  logic open_next;
  logic done_seen;

  assign take = in_valid && in_ready;

  // FORCE PORT DONE
  // The force port is at the east edge, so its done takes a register on the way to the gate.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen <= 1'b0;
    end else begin
      done_seen <= out_done;
    end
  end

  frame_gate u_frame_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .out_done  (done_seen),
    .open_next (open_next)
  );

  // HANDSHAKE REGISTER
  // The register takes the handshake, never the raw valid, because the FIFO writes every beat
  // that reaches it without looking at its own ready.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_ready <= open_next && room;
      beat_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

endmodule
