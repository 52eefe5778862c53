// Load, compute and drain sequencing of a frame and the frame cycle counters.
module frame_control
  import tersoff_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    in_valid,
  input  logic [BEAT_W-1:0]       in_data,
  output logic                    in_ready,
  output logic                    position_write,
  output logic                    position_bank,
  output logic [7:0]              position_addr,
  output logic [255:0]            position_data,
  output logic [1:0]              list_write,
  output logic [1:0][10:0]        list_addr,
  output logic [1:0][38:0]        list_data,
  output logic                    dist_start,
  output logic [COUNT_W-1:0]      atom_count,
  output logic [COUNT_W-1:0]      owned_count,
  output logic [12:0]             list_words,
  input  logic                    dist_first_record,
  input  logic                    table_pending,
  input  logic                    reduce_last_beat,
  input  logic                    reduce_compute_end,
  input  logic                    reduce_frame_error,
  output logic                    frame_busy,
  output logic [31:0]             frame_cycles,
  output logic [31:0]             compute_cycles,
  output logic [31:0]             frame_count,
  output logic                    frame_error_seen
);

  typedef enum logic [2:0] {
    Idle,
    Atoms,
    Lists,
    Ready,
    Compute
  } state_t;

  state_t      state;
  logic [9:0]  atom_beats;    // atom beats still to come, less one
  logic [7:0]  beat_addr;     // position word of the current atom beat
  logic        beat_bank;
  logic [1:0]  phase;         // word pair of the current list beat
  logic [2:0]  phase_select;  // the same, one-hot, for the SRAM data multiplexer
  logic [12:0] word_base;     // first list word of the current beat
  logic [10:0] list_base;     // SRAM address of that word
  logic        last_list_beat;
  logic        take;

  // LOAD
  // Atom beats go straight into the position cache, one word a cycle. A list beat holds six words,
  // even ones for one SRAM and odd ones for the other, so it stays three cycles at the FIFO output.
  assign in_ready = state == Idle || state == Atoms || (state == Lists && phase == 2'd2);
  assign take = in_valid && in_ready;
  assign last_list_beat = word_base + 13'd6 >= list_words;

  assign position_write = state == Atoms && in_valid;
  assign position_bank = beat_bank;
  assign position_addr = beat_addr;
  assign position_data = in_data;

  for (genvar b = 0; b < 2; b++) begin : g_list_write
    logic [12:0] word;

    assign word = word_base + 13'({phase, 1'(b)});
    assign list_write[b] = state == Lists && in_valid && word < list_words;
    assign list_addr[b] = list_base + 11'(phase);
    assign list_data[b] = ({LIST_WORD_W{phase_select[0]}} & in_data[b * BEAT_LIST_PITCH +: LIST_WORD_W])
                        | ({LIST_WORD_W{phase_select[1]}} & in_data[(2 + b) * BEAT_LIST_PITCH +: LIST_WORD_W])
                        | ({LIST_WORD_W{phase_select[2]}} & in_data[(4 + b) * BEAT_LIST_PITCH +: LIST_WORD_W]);
  end

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= Idle;
      dist_start <= 1'b0;
      frame_busy <= 1'b0;
      phase <= '0;
      phase_select <= 3'b001;
    end else begin
      dist_start <= 1'b0;
      case (state)
        Idle: begin
          if (take) begin
            atom_count <= in_data[HEADER_ATOM_COUNT_LSB +: COUNT_W];
            owned_count <= in_data[HEADER_OWNED_COUNT_LSB +: COUNT_W];
            list_words <= in_data[HEADER_LIST_WORDS_LSB +: HEADER_LIST_WORDS_W];
            atom_beats <= 10'((in_data[HEADER_ATOM_COUNT_LSB +: COUNT_W] - 11'd1) >> 1);
            beat_addr <= '0;
            beat_bank <= 1'b0;
            frame_busy <= 1'b1;
            state <= Atoms;
          end
        end
        Atoms: begin
          if (take) begin
            {beat_addr, beat_bank} <= {beat_addr, beat_bank} + 9'd1;
            atom_beats <= atom_beats - 10'd1;
            word_base <= '0;
            list_base <= '0;
            phase <= '0;
            phase_select <= 3'b001;
            if (atom_beats == 10'd0) begin
              state <= list_words == '0 ? Ready : Lists;
            end
          end
        end
        Lists: begin
          if (in_valid) begin
            phase <= phase == 2'd2 ? 2'd0 : phase + 2'd1;
            phase_select <= {phase_select[1:0], phase_select[2]};
          end
          if (take) begin
            word_base <= word_base + 13'd6;
            list_base <= list_base + 11'd3;
            if (last_list_beat) begin
              state <= Ready;
            end
          end
        end
        Ready: begin
          // Table writes taken before the frame reach the slices ahead of its first record.
          if (!table_pending) begin
            dist_start <= 1'b1;
            state <= Compute;
          end
        end
        Compute: begin
          if (reduce_last_beat) begin
            frame_busy <= 1'b0;
            state <= Idle;
          end
        end
        default: begin
          state <= Idle;
        end
      endcase
    end
  end

  // CYCLE COUNTERS
  logic [31:0] frame_counter;
  logic [31:0] compute_counter;
  logic        computing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_counter <= '0;
      compute_counter <= '0;
      computing <= 1'b0;
    end else begin
      if (state == Idle && take) begin
        frame_counter <= 32'd1;
      end else if (frame_busy) begin
        frame_counter <= frame_counter + 32'd1;
      end
      if (dist_first_record) begin
        computing <= 1'b1;
        compute_counter <= 32'd1;
      end else if (reduce_compute_end) begin
        computing <= 1'b0;
      end else if (computing) begin
        compute_counter <= compute_counter + 32'd1;
      end
    end
  end

  // FRAME RESULTS
  // Kept through a frame abort; only the core reset clears them.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      frame_cycles <= '0;
      compute_cycles <= '0;
      frame_count <= '0;
      frame_error_seen <= 1'b0;
    end else if (rst_n && state == Compute && reduce_last_beat) begin
      frame_cycles <= frame_counter;
      compute_cycles <= compute_counter;
      frame_count <= frame_count + 32'd1;
      frame_error_seen <= reduce_frame_error;
    end
  end

endmodule
