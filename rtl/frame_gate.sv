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
  logic [9:0]  atom_pairs;   // atom beats still to come, less the odd one
  logic        atom_odd;     // a beat with one atom is still to come
  logic [12:0] list_words;   // list words still to come
  logic        sent_parity;
  logic        done_parity;
  logic        take;
  logic        last_beat;
  logic        in_frame_next;
  logic        sent_parity_next;
  logic        done_parity_next;
  logic        atoms_left;

  assign take = in_valid && in_ready;
  assign atoms_left = atom_pairs != 10'd0 || atom_odd;
  assign last_beat = atoms_left ? 11'(atom_pairs) + 11'(atom_odd) == 11'd1 && list_words == 13'd0
                                : list_words <= 13'd6;

  // FRAME LENGTH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      sent_parity <= 1'b0;
      done_parity <= 1'b0;
      atom_pairs <= '0;
      atom_odd <= 1'b0;
      list_words <= '0;
    end else begin
      in_frame <= in_frame_next;
      sent_parity <= sent_parity_next;
      done_parity <= done_parity_next;
      // The header's atom count is split into whole beats and an odd one, so the port's data
      // goes into the counters with no adder in front.
      if (take && !in_frame) begin
        atom_pairs <= in_data[HEADER_ATOM_COUNT_LSB + 1 +: COUNT_W - 1];
        atom_odd <= in_data[HEADER_ATOM_COUNT_LSB];
        list_words <= in_data[HEADER_LIST_WORDS_LSB +: HEADER_LIST_WORDS_W];
      end else if (take && atom_pairs != 10'd0) begin
        atom_pairs <= atom_pairs - 10'd1;
      end else if (take && atom_odd) begin
        atom_odd <= 1'b0;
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
