// Closes the atom port after the last beat of a frame until that frame's last force beat has left.
module frame_gate
  import tersoff_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_ready,
  input  logic [BEAT_W-1:0] in_data,
  input  logic              out_done,   // the last force beat of a frame leaves the tile
  output logic              open_next
);

  logic        in_frame;
  logic [9:0]  atom_beats;   // atom beats still to come
  logic [12:0] list_words;   // list words still to come
  logic        sent_parity;
  logic        done_parity;
  logic        take;
  logic        last_beat;
  logic        in_frame_next;
  logic        sent_parity_next;
  logic        done_parity_next;
  logic [10:0] header_atoms;

  assign take = in_valid && in_ready;
  assign header_atoms = in_data[HEADER_ATOM_COUNT_LSB +: COUNT_W];
  assign last_beat = atom_beats == 10'd0 ? list_words <= 13'd6 : atom_beats == 10'd1 && list_words == 13'd0;

  // FRAME LENGTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      sent_parity <= 1'b0;
      done_parity <= 1'b0;
      atom_beats <= '0;
      list_words <= '0;
    end else begin
      in_frame <= in_frame_next;
      sent_parity <= sent_parity_next;
      done_parity <= done_parity_next;
      if (take && !in_frame) begin
        atom_beats <= 10'((header_atoms + 11'd1) >> 1);
        list_words <= in_data[HEADER_LIST_WORDS_LSB +: HEADER_LIST_WORDS_W];
      end else if (take && atom_beats != 10'd0) begin
        atom_beats <= atom_beats - 10'd1;
      end else if (take) begin
        list_words <= list_words - 13'd6;
      end
    end
  end

  assign in_frame_next = take ? !in_frame || !last_beat : in_frame;
  assign sent_parity_next = sent_parity ^ (take && in_frame && last_beat);
  assign done_parity_next = done_parity ^ out_done;

  // A header is taken only when every frame sent before it has fully drained.
  assign open_next = in_frame_next || sent_parity_next == done_parity_next;

endmodule
