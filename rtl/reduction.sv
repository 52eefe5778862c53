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

  localparam int Depth      = 5;   // buffer entries besides the head register
  localparam int ForceBits  = 3 * FORCE_W;
  localparam int EntryBits  = ForceBits + 1;   // forces and the slice's error flag

  // PARTIAL INPUTS
  // Every partial with valid high is taken (boundary handshake). Ready stays high only while the
  // buffer has room for the records that earlier ready cycles may still bring. A grant holds its
  // room for six cycles (the ready flop, the slice's input and output registers, the input
  // register, a buffer entry and the head), so six records keep a slice at one partial per cycle.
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
    logic [2:0]           count;
    logic                 load;
    logic                 head_valid_next;
    logic [3:0]           held_next;
    logic [1:0]           ready_history;
    logic [3:0]           in_flight;

    // The adders read a head register, so the buffer's read multiplexer is not in their path.
    assign load = count != '0 && (!buffer_nonempty[s] || take);
    assign head_valid_next = load || (buffer_nonempty[s] && !take);
    assign held_next = 4'(count) + 4'(input_valid[s]) - 4'(load) + 4'(head_valid_next);
    assign in_flight = 4'(ready_history[1]) + 4'(ready_history[0]) + 4'(partial_ready[s]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_valid[s] <= 1'b0;
        partial_ready[s] <= 1'b0;
        ready_history <= '0;
        wp <= '0;
        rp <= '0;
        count <= '0;
        buffer_nonempty[s] <= 1'b0;
        first_seen[s] <= 1'b0;
      end else begin
        input_valid[s] <= partial_valid[s];
        ready_history <= {ready_history[0], partial_ready[s]};
        partial_ready[s] <= held_next + in_flight < 4'(Depth + 1);
        count <= count + 3'(input_valid[s]) - 3'(load);
        if (input_valid[s]) begin
          wp <= wp == 3'(Depth - 1) ? '0 : wp + 1'b1;
        end
        if (load) begin
          rp <= rp == 3'(Depth - 1) ? '0 : rp + 1'b1;
        end
        buffer_nonempty[s] <= head_valid_next;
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
        entries[wp] <= input_entry[s];
      end
      if (load) begin
        buffer_head[s] <= entries[rp];
      end
    end
  end

  // SUMS
  // The four partials are first compressed to a sum and a carry row without carry propagation,
  // then one 48-bit add per axis gives the force. The force FIFO keeps room for both stages,
  // so an atom starts only while it shows ready.
  logic                 sum_valid;
  logic [ForceBits-1:0] pair_low;
  logic [ForceBits-1:0] pair_high;
  logic                 sum_error;
  logic [COUNT_W-1:0]   sum_count;
  logic [COUNT_W-1:0]   beat_count;
  logic                 draining;
  logic                 end_seen;

  function automatic logic [2*ForceBits-1:0] compress(input logic [ForceBits-1:0] a, input logic [ForceBits-1:0] b,
                                                      input logic [ForceBits-1:0] c, input logic [ForceBits-1:0] d);
    logic [ForceBits-1:0] sum;
    logic [ForceBits-1:0] carry;
    for (int axis = 0; axis < 3; axis++) begin
      logic [FORCE_W-1:0] s1;
      logic [FORCE_W-1:0] c1;
      logic [FORCE_W-1:0] s2;
      logic [FORCE_W-1:0] c2;
      s1 = a[axis*FORCE_W +: FORCE_W] ^ b[axis*FORCE_W +: FORCE_W] ^ c[axis*FORCE_W +: FORCE_W];
      c1 = (a[axis*FORCE_W +: FORCE_W] & b[axis*FORCE_W +: FORCE_W]) | (a[axis*FORCE_W +: FORCE_W] & c[axis*FORCE_W +: FORCE_W])
         | (b[axis*FORCE_W +: FORCE_W] & c[axis*FORCE_W +: FORCE_W]);
      c1 = c1 << 1;
      s2 = s1 ^ c1 ^ d[axis*FORCE_W +: FORCE_W];
      c2 = (s1 & c1) | (s1 & d[axis*FORCE_W +: FORCE_W]) | (c1 & d[axis*FORCE_W +: FORCE_W]);
      sum[axis*FORCE_W +: FORCE_W] = s2;
      carry[axis*FORCE_W +: FORCE_W] = c2 << 1;
    end
    return {carry, sum};
  endfunction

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
      {pair_high, pair_low} <= compress(buffer_head[0][ForceBits-1:0], buffer_head[1][ForceBits-1:0],
                                        buffer_head[2][ForceBits-1:0], buffer_head[3][ForceBits-1:0]);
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
