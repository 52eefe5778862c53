// Adds the four slices' partial forces atom by atom into one force beat per atom.
module reduction
  import tersoff_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic [COUNT_W-1:0]                 atom_count,
  input  logic                               dist_error,
  input  logic [SLICES-1:0]                  partial_valid,
  input  logic [SLICES-1:0][PARTIAL_W-1:0]   partial_data,
  output logic [SLICES-1:0]                  partial_ready,
  output logic                               out_valid,
  output logic [155:0]                       out_beat,
  input  logic                               out_ready,
  output logic                               compute_end,
  output logic                               last_beat,
  output logic                               frame_error
);

  localparam int Depth      = 4;
  localparam int ForceBits  = 3 * FORCE_W;
  localparam int EntryBits  = ForceBits + 1;   // forces and the slice's error flag

  // PARTIAL INPUTS
  // Every partial with valid high is taken (boundary handshake). Ready stays high only while the
  // buffer has room for the records that earlier ready cycles may still bring.
  logic [SLICES-1:0]                 input_valid;
  logic [SLICES-1:0][EntryBits-1:0]  input_entry;
  logic [SLICES-1:0]                 buffer_nonempty;
  logic [SLICES-1:0][EntryBits-1:0]  buffer_head;
  logic [SLICES-1:0]                 first_seen;
  logic                              take;

  for (genvar s = 0; s < SLICES; s++) begin : g_input
    logic [EntryBits-1:0] entries [Depth];
    logic [2:0]           wp;
    logic [2:0]           rp;
    logic [2:0]           used_next;
    logic [1:0]           ready_history;
    logic [2:0]           in_flight;

    assign buffer_nonempty[s] = wp != rp;
    assign buffer_head[s] = entries[rp[1:0]];
    assign used_next = wp + 3'(input_valid[s]) - rp - 3'(take);
    assign in_flight = 3'(ready_history[1]) + 3'(ready_history[0]) + 3'(partial_ready[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[s] <= 1'b0;
        partial_ready[s] <= 1'b0;
        ready_history <= '0;
        wp <= '0;
        rp <= '0;
        first_seen[s] <= 1'b0;
      end else begin
        input_valid[s] <= partial_valid[s];
        ready_history <= {ready_history[0], partial_ready[s]};
        partial_ready[s] <= 4'(used_next) + 4'(in_flight) < 4'(Depth);
        wp <= wp + 3'(input_valid[s]);
        rp <= rp + 3'(take);
        if (start) begin
          first_seen[s] <= 1'b0;
        end else if (input_valid[s]) begin
          first_seen[s] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      input_entry[s] <= {partial_data[s][PARTIAL_ERROR_BIT], partial_data[s][PARTIAL_FX_LSB +: ForceBits]};
      if (input_valid[s]) begin
        entries[wp[1:0]] <= input_entry[s];
      end
    end
  end

  // SUMS
  // Two adder stages, each one 48-bit add per axis. The force FIFO keeps room for both stages,
  // so an atom starts only while it shows ready.
  logic                 sum_valid;
  logic [ForceBits-1:0] pair_low;
  logic [ForceBits-1:0] pair_high;
  logic                 sum_error;
  logic [COUNT_W-1:0]   sum_count;
  logic [COUNT_W-1:0]   beat_count;
  logic                 draining;
  logic                 end_seen;

  function automatic logic [ForceBits-1:0] add3(input logic [ForceBits-1:0] a, input logic [ForceBits-1:0] b);
    logic [ForceBits-1:0] sum;
    for (int axis = 0; axis < 3; axis++) begin
      sum[axis*FORCE_W +: FORCE_W] = a[axis*FORCE_W +: FORCE_W] + b[axis*FORCE_W +: FORCE_W];
    end
    return sum;
  endfunction

  assign take = draining && buffer_nonempty == '1 && out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      sum_valid <= 1'b0;
      out_valid <= 1'b0;
      sum_count <= '0;
      beat_count <= '0;
      last_beat <= 1'b0;
      compute_end <= 1'b0;
      end_seen <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      sum_valid <= take;
      out_valid <= sum_valid;
      last_beat <= sum_valid && beat_count == atom_count - 1'b1;
      // The slices start to drain only after their last bank write, so the last slice's first
      // partial marks the end of the compute phase.
      compute_end <= draining && !end_seen && first_seen == '1;
      if (draining && first_seen == '1) begin
        end_seen <= 1'b1;
      end
      if (start) begin
        draining <= 1'b1;
        end_seen <= 1'b0;
        sum_count <= '0;
        beat_count <= '0;
        frame_error <= 1'b0;
      end else if (take && sum_count == atom_count - 1'b1) begin
        draining <= 1'b0;
      end
      if (take) begin
        sum_count <= sum_count + 1'b1;
      end
      if (sum_valid) begin
        beat_count <= beat_count + 1'b1;
        frame_error <= frame_error || sum_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      pair_low <= add3(buffer_head[0][ForceBits-1:0], buffer_head[1][ForceBits-1:0]);
      pair_high <= add3(buffer_head[2][ForceBits-1:0], buffer_head[3][ForceBits-1:0]);
      sum_error <= buffer_head[0][ForceBits] || buffer_head[1][ForceBits] || buffer_head[2][ForceBits]
                || buffer_head[3][ForceBits] || dist_error;
    end
    if (sum_valid) begin
      out_beat <= '0;
      out_beat[BEAT_FX_LSB +: ForceBits] <= add3(pair_low, pair_high);
      out_beat[BEAT_INDEX_LSB +: INDEX_W] <= beat_count[INDEX_W-1:0];
      out_beat[BEAT_LAST_BIT] <= beat_count == atom_count - 1'b1;
      out_beat[BEAT_ERROR_BIT] <= sum_error;
    end
  end

endmodule
