// Sums the lanes' force contributions of each atom and adds them into the six force banks, which it drains at frame end.
module force_accumulator
  import tersoff_pkg::*;
  import lane_count_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [1:0]                    tick,

  // LANE CONTRIBUTIONS, EACH SUBTRACTED FROM ITS NEIGHBOR'S FORCE
  input  logic [LANES-1:0]              lane_valid,
  input  logic [LANES-1:0][J_W-1:0]     lane_node,
  input  logic [LANES-1:0][3*ACC_W-1:0] lane_vector,

  // ATOMS
  input  logic                          block_end,      // in the first cycle of a force block's last period
  output logic [SLOT_W-1:0]             move_slot,
  input  logic [J_W-1:0]                move_count,
  input  logic [INDEX_W-1:0]            move_center,
  output logic                          atom_drained,   // the atom's pair-vector words are no longer read
  output logic                          idle,

  // NEIGHBOR INDEX READS FROM THE PAIR-VECTOR SRAMS
  output logic [SLOT_W-1:0]             fetch_slot,
  input  logic [J_W-1:0]                fetch_count,
  input  logic [SLOT_W:0]               fetch_limit,    // atoms before this one have started their force block
  output logic [1:0]                    index_request,
  output logic [1:0][SLOT_W+J_W-2:0]    index_address,
  input  logic [1:0]                    index_grant,
  input  logic [1:0][PV_W-1:0]          index_rdata,

  // FRAME END
  input  logic                          drain_start,
  input  logic [COUNT_W-1:0]            drain_count,
  input  logic                          frame_error,
  output logic                          drain_busy,
  output logic                          clearing,       // banks are cleared after reset
  output logic                          partial_valid,
  output logic [PARTIAL_W-1:0]          partial_data,
  input  logic                          partial_ready
);

  // A force item entering in tick 0 of its period leaves its two contributions 24 and 25 cycles
  // later, lane 1 one cycle after lane 0 and delayed by one more, and the merged port adds one.
  // The atom's last contribution reaches the sums 28 cycles after its last period starts, the
  // next atom's first 29 cycles after.
  localparam int MOVE_DELAY = 29;
  localparam int FIFO_DEPTH = 2;

  typedef logic [ACC_W-1:0] acc_t;

  typedef struct packed {
    logic               valid;
    logic               clear;        // frame-end slot: read the word in half 0, clear it in half 1
    logic               record;       // the slot sends a partial record
    logic               group;
    logic [7:0]         word;
    logic               half;
    logic [INDEX_W-1:0] atom;
    logic [3*ACC_W-1:0] value;
  } rmw_t;

  typedef struct packed {
    logic               valid;
    logic               group;
    logic [7:0]         word;
    logic [3*96-1:0]    data;
  } write_t;

  logic [MOVE_DELAY-1:0]  end_line;
  logic                   move;
  logic [SLOT_W:0]        sequence_number;

  logic                   merged_valid;
  logic [J_W-1:0]         merged_node;
  logic                   port_valid;
  logic [J_W-1:0]         port_node;
  logic [3*ACC_W-1:0]     port_vector;
  logic                   late_valid;
  logic [J_W-1:0]         late_node;
  logic [3*ACC_W-1:0]     late_vector;
  logic [3*ACC_W-1:0]     sum [0:MAXN-1];

  logic                   buffer_valid;
  logic [3*ACC_W-1:0]     buffer [0:MAXN-1];
  logic [J_W-1:0]         buffer_count;
  logic [INDEX_W-1:0]     buffer_center;
  logic                   buffer_bank;
  logic [J_W-1:0]         issue_j;
  logic                   neighbor_issue;
  logic [3*ACC_W-1:0]     center_sum;
  logic                   center_pending;
  logic [3*ACC_W-1:0]     center_value;
  logic [INDEX_W-1:0]     center_index;
  logic [SLOT_W:0]        issued_seq;
  logic                   fetching;
  logic                   fetch_start;
  logic [SLOT_W:0]        fetch_seq;
  logic [J_W-1:0]         fetch_j;
  logic [J_W-1:0]         fetch_total;
  logic [1:0]             fetch_pending;
  logic [J_W-1:0]         fetch_pending_j;
  logic                   fetch_pending_bank;
  logic [INDEX_W-1:0]     neighbor_index [0:1][0:MAXN-1];
  logic [MAXN-1:0]        index_known [0:1];

  logic                   drain_active;
  logic [COUNT_W-1:0]     drain_atom;
  logic [COUNT_W-1:0]     drain_last;
  logic [COUNT_W-1:0]     drain_final;    // last slot, which may clear a word past the last atom
  logic                   drain_tail;     // slots past the last atom
  logic                   drain_skip;
  logic                   drain_step;
  logic [1:0][2:0][ACC_W-1:0] drain_hold; // half 1 of the word last read in each group
  logic [1:0]             fifo_count;
  logic                   fifo_pop;
  logic                   fifo_room;
  logic [PARTIAL_W-1:0]   fifo [0:FIFO_DEPTH-1];

  logic                   clear_active;
  logic [7:0]             clear_word;

  rmw_t                   read_stage;
  rmw_t                   read_next;
  write_t                 write_stage;
  write_t                 write_next;
  logic [1:0][2:0]        bank_ce;
  logic [1:0][2:0]        bank_we;
  logic [1:0][7:0]        bank_address;
  logic [1:0][2:0][PV_W-1:0] bank_wdata;
  logic [1:0][2:0][PV_W-1:0] bank_rdata;

  // LANE PORT
  // Lane 0 delivers in ticks 0 and 1; lane 1, a tick later and delayed by one, in ticks 2 and 3.
  if (LANES > 1) begin : g_late_lane
    always_ff @(posedge clk) begin
      late_valid <= lane_valid[1];
      late_node <= lane_node[1];
      late_vector <= lane_vector[1];
    end
  end else begin : g_one_lane
    assign late_valid = 1'b0;
    assign late_node = '0;
    assign late_vector = '0;
  end

  // The merged port is registered, so the tick select stays out of the sums' subtraction.
  assign merged_valid = !tick[1] ? lane_valid[0] : late_valid;
  assign merged_node = !tick[1] ? lane_node[0] : late_node;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= merged_valid;
    end
    port_node <= merged_node;
    if (!tick[1]) begin
      port_vector <= lane_vector[0];
    end else begin
      port_vector <= late_vector;
    end
  end

  // MOVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_line <= '0;
    end else begin
      end_line <= {end_line[MOVE_DELAY-2:0], block_end};
    end
  end

  assign move = end_line[MOVE_DELAY-1];
  assign move_slot = sequence_number[SLOT_W-1:0];

  // NEIGHBOR SUMS
  // One contribution arrives per cycle at most, so one subtractor serves the six sums, and the
  // subtraction with its select closes in one cycle. A move clears the sums as the next atom's
  // first contribution arrives. Each sum has a clock gate that opens for its contribution or a clear,
  // from an enable flop set from the port's and the move's inputs. Reset holds the gates open from
  // its second cycle to the first after it.
  logic [3*ACC_W-1:0] selected;
  logic [3*ACC_W-1:0] updated;
  logic [MAXN-1:0]    sum_clk;

  assign selected = move ? '0 : sum[entry_of(port_node)];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      updated[a*ACC_W +: ACC_W] = selected[a*ACC_W +: ACC_W] - port_vector[a*ACC_W +: ACC_W];
    end
  end

  for (genvar n = 0; n < MAXN; n++) begin : g_sum
    logic hit;
    logic sum_enable;
    logic [3*ACC_W-1:0] sum_q;

    assign hit = port_valid && port_node == J_W'(n);

    always_ff @(posedge clk) begin
      sum_enable <= (merged_valid && merged_node == J_W'(n)) || end_line[MOVE_DELAY-2] || !rst_n;
    end

    clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (sum_enable),
      .test_enable (scan_en),
      .gated_clk   (sum_clk[n])
    );

    always_ff @(posedge sum_clk[n]) begin
      sum_q <= (hit && rst_n) ? updated : '0;
    end

    assign sum[n] = sum_q;
  end

  // DRAIN BUFFER
  // Slice control spaces the force blocks so that every neighbor of the buffer's atom has issued
  // its read-modify-write before the next move (twice the neighbor count plus four cycles). The
  // center's read-modify-write keeps its own registers and may still wait then.
  always_ff @(posedge clk) begin
    if (move) begin
      for (int n = 0; n < MAXN; n++) begin
        buffer[n] <= sum[n];
      end
      buffer_count <= move_count;
      buffer_center <= move_center;
      buffer_bank <= sequence_number[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
    end else if (move) begin
      sequence_number <= sequence_number + 1'b1;
    end
  end

  // INDEX PREFETCH
  // The neighbor indices come from the pair-vector words into one of two index banks, ahead of the
  // atom's move, once its force block has started. A bank is free again when the atom two places
  // earlier has issued all its neighbors.
  assign fetch_slot = fetch_seq[SLOT_W-1:0];

  always_comb begin
    index_request = '0;
    index_address = '0;
    if (fetching && fetch_j < fetch_total) begin
      index_request[fetch_j[0]] = 1'b1;
      index_address[fetch_j[0]] = {fetch_slot, fetch_j[J_W-1:1]};
    end
  end

  assign fetch_start = !fetching && (SLOT_W+1)'(fetch_limit - fetch_seq) != '0
                       && (SLOT_W+1)'(fetch_seq - issued_seq) < (SLOT_W+1)'(2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_seq <= '0;
      fetch_pending <= '0;
    end else begin
      fetch_pending <= index_request & index_grant;
      if (fetch_start) begin
        fetching <= 1'b1;
      end else if (fetching && fetch_j == fetch_total) begin
        fetching <= 1'b0;
        fetch_seq <= fetch_seq + 1'b1;
      end
    end
    fetch_pending_j <= fetch_j;
    fetch_pending_bank <= fetch_seq[0];
    if (fetch_start) begin
      fetch_j <= '0;
      fetch_total <= fetch_count;
      index_known[fetch_seq[0]] <= '0;
    end else if (|(index_request & index_grant)) begin
      fetch_j <= fetch_j + J_W'(1);
    end
    for (int s = 0; s < 2; s++) begin
      if (fetch_pending[s]) begin
        neighbor_index[fetch_pending_bank][J_W'(entry_of(fetch_pending_j))] <= index_rdata[s][PV_INDEX_LSB +: INDEX_W];
        index_known[fetch_pending_bank][J_W'(entry_of(fetch_pending_j))] <= 1'b1;
      end
    end
  end

  // RMW ISSUE
  // A pending center goes first, then each neighbor once its index is known, in order. A bank
  // group that is written in this cycle takes no read. The frame-end drain runs alone.
  //
  // The drain gives each atom one slot, in atom order, so the groups alternate from slot to slot.
  // A half-0 slot reads its word and keeps half 1, and the half-1 slot two later writes the word
  // cleared without a read, so a group never meets a read and a write in one cycle. Past the last
  // atom a half-1 slot still clears the half 0 read before it and writes its own half back.
  // The FIFO credit counts this cycle's pop, so the drain keeps one slot per cycle while the
  // reduction takes a record each cycle.
  assign fifo_pop = fifo_count != '0 && partial_ready;
  assign fifo_room = 3'(fifo_count) + 3'(read_stage.valid && read_stage.record) - 3'(fifo_pop) < 3'(FIFO_DEPTH);
  assign drain_skip = drain_tail && !drain_atom[1];

  always_comb begin
    logic               neighbor_ready;
    logic [INDEX_W-1:0] target;

    read_next = '0;
    neighbor_ready = buffer_valid && index_known[buffer_bank][entry_of(issue_j)];
    target = center_pending ? center_index : neighbor_index[buffer_bank][entry_of(issue_j)];
    if (clear_active) begin
      read_next.valid = 1'b0;
    end else if (center_pending || neighbor_ready) begin
      read_next.valid = !(write_stage.valid && write_stage.group == target[0]);
      read_next.group = target[0];
      read_next.word = target[9:2];
      read_next.half = target[1];
      read_next.atom = target;
      read_next.value = center_pending ? center_value : buffer[entry_of(issue_j)];
    end else if (drain_active) begin
      read_next.valid = !drain_skip && (drain_tail || fifo_room)
                        && !(write_stage.valid && write_stage.group == drain_atom[0]);
      read_next.clear = 1'b1;
      read_next.record = !drain_tail;
      read_next.group = drain_atom[0];
      read_next.word = drain_atom[9:2];
      read_next.half = drain_atom[1];
      read_next.atom = drain_atom[INDEX_W-1:0];
    end
  end

  assign neighbor_issue = read_next.valid && !center_pending && !read_next.clear;
  assign drain_step = read_next.clear && (read_next.valid || drain_skip);
  assign atom_drained = neighbor_issue && issue_j == buffer_count - J_W'(1);

  always_ff @(posedge clk) begin
    logic [3*ACC_W-1:0] remaining;
    for (int a = 0; a < 3; a++) begin
      remaining[a*ACC_W +: ACC_W] = center_sum[a*ACC_W +: ACC_W] - buffer[entry_of(issue_j)][a*ACC_W +: ACC_W];
    end
    if (!rst_n) begin
      buffer_valid <= 1'b0;
      center_pending <= 1'b0;
      issued_seq <= '0;
    end else begin
      if (move) begin
        buffer_valid <= 1'b1;
      end else if (atom_drained) begin
        buffer_valid <= 1'b0;
      end
      if (atom_drained) begin
        center_pending <= 1'b1;
        issued_seq <= issued_seq + 1'b1;
      end else if (read_next.valid && center_pending) begin
        center_pending <= 1'b0;
      end
    end
    if (move) begin
      issue_j <= '0;
      center_sum <= '0;
    end else if (neighbor_issue) begin
      issue_j <= issue_j + J_W'(1);
      center_sum <= remaining;
    end
    if (atom_drained) begin
      center_value <= remaining;
      center_index <= buffer_center;
    end
  end

  // Judged only once a reset has been seen. From a random start the reset synchronizers can hold
  // rst_n high for their first cycles while the move line and the buffer flag are random.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen && move) begin
      assert (!buffer_valid) else $error("force drain buffer still busy at a move");
    end
  end
`endif

  // RMW PIPELINE
  // Read in one cycle, add in the next, write in the third. Two read-modify-writes of one word in
  // flight are resolved by forwarding: a read issued in the cycle after a read of the same word
  // takes the first one's result from the write stage instead of the SRAM's stale word. Drain
  // slots write in their issue cycle and leave the write stage empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage.valid <= 1'b0;
      write_stage.valid <= 1'b0;
    end else begin
      read_stage <= read_next;
      write_stage <= write_next;
    end
  end

  always_comb begin
    logic forward;
    write_next = '0;
    write_next.valid = read_stage.valid && !read_stage.clear;
    write_next.group = read_stage.group;
    write_next.word = read_stage.word;
    forward = write_stage.valid && write_stage.group == read_stage.group && write_stage.word == read_stage.word;
    for (int a = 0; a < 3; a++) begin
      logic [95:0] old_word;
      acc_t        old_half;
      acc_t        new_half;
      old_word = forward ? write_stage.data[a*96 +: 96] : bank_rdata[read_stage.group][a][95:0];
      old_half = read_stage.half ? old_word[95:48] : old_word[47:0];
      new_half = old_half + read_stage.value[a*ACC_W +: ACC_W];
      write_next.data[a*96 +: 96] = read_stage.half ? {new_half, old_word[47:0]} : {old_word[95:48], new_half};
    end
  end

  // BANKS
  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int a = 0; a < 3; a++) begin
        bank_ce[g][a] = clear_active || (read_next.valid && read_next.group == 1'(g))
                        || (write_stage.valid && write_stage.group == 1'(g));
        bank_we[g][a] = clear_active || (write_stage.valid && write_stage.group == 1'(g))
                        || (read_next.valid && read_next.clear && read_next.half && read_next.group == 1'(g));
        if (write_stage.valid && write_stage.group == 1'(g)) begin
          bank_wdata[g][a] = {32'h0, write_stage.data[a*96 +: 96]};
        end else begin
          bank_wdata[g][a] = {32'h0, drain_tail ? drain_hold[g][a] : acc_t'(0), acc_t'(0)};
        end
      end
      if (clear_active) begin
        bank_address[g] = clear_word;
      end else if (write_stage.valid && write_stage.group == 1'(g)) begin
        bank_address[g] = write_stage.word;
      end else begin
        bank_address[g] = read_next.word;
      end
    end
  end

  for (genvar g = 0; g < 2; g++) begin : g_group
    for (genvar a = 0; a < 3; a++) begin : g_axis
      sram_256x128 u_bank (
        .clk   (clk),
        .ce    (bank_ce[g][a]),
        .we    (bank_we[g][a]),
        .addr  (bank_address[g]),
        .wdata (bank_wdata[g][a]),
        .rdata (bank_rdata[g][a])
      );
    end
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_word <= '0;
    end else if (clear_active) begin
      clear_word <= clear_word + 8'd1;
      if (clear_word == 8'hff) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clearing = clear_active;

  // FRAME-END DRAIN
  // A last atom in half 0 leaves its word's half-1 slot to clear, two slots on.
  always_ff @(posedge clk) begin
    logic [COUNT_W-1:0] last;
    last = drain_count - COUNT_W'(1);
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_tail <= 1'b0;
    end else if (drain_start) begin
      drain_active <= (drain_count != '0);
      drain_tail <= 1'b0;
    end else if (drain_step) begin
      if (drain_atom == drain_final) begin
        drain_active <= 1'b0;
      end
      if (drain_atom == drain_last) begin
        drain_tail <= 1'b1;
      end
    end
    if (drain_start) begin
      drain_atom <= '0;
      drain_last <= last;
      drain_final <= (last[1:0] == 2'd0) ? last + COUNT_W'(2) : last | COUNT_W'(3);
    end else if (drain_step) begin
      drain_atom <= drain_atom + COUNT_W'(1);
    end
  end

  // PARTIAL OUTPUT
  // Every cycle with partial_valid high carries one record. The reduction grants one record for
  // each cycle of partial_ready, which reaches this point through the port flop.
  always_ff @(posedge clk) begin
    logic                 push;
    logic                 pop;
    logic [PARTIAL_W-1:0] record;
    push = read_stage.valid && read_stage.record;
    pop = fifo_pop;
    record = '0;
    for (int a = 0; a < 3; a++) begin
      logic [95:0] old_word;
      old_word = (write_stage.valid && write_stage.group == read_stage.group && write_stage.word == read_stage.word)
                 ? write_stage.data[a*96 +: 96] : bank_rdata[read_stage.group][a][95:0];
      record[a*ACC_W +: ACC_W] = read_stage.half ? drain_hold[read_stage.group][a] : old_word[47:0];
      if (read_stage.valid && read_stage.clear && !read_stage.half) begin
        drain_hold[read_stage.group][a] <= old_word[95:48];
      end
    end
    record[PARTIAL_INDEX_LSB +: INDEX_W] = read_stage.atom;
    record[PARTIAL_ERROR_BIT] = frame_error;

    if (!rst_n) begin
      fifo_count <= '0;
      partial_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_count + 2'(push) - 2'(pop);
      partial_valid <= pop;
    end
    if (pop) begin
      partial_data <= fifo[0];
      for (int f = 0; f < FIFO_DEPTH - 1; f++) begin
        fifo[f] <= fifo[f+1];
      end
    end
    if (push) begin
      fifo[1'(pop ? fifo_count - 2'd1 : fifo_count)] <= record;
    end
  end

  assign drain_busy = drain_active || read_stage.valid || write_stage.valid || fifo_count != '0 || partial_valid;
  assign idle = !buffer_valid && !center_pending && !read_stage.valid && !write_stage.valid && !(|end_line);

endmodule
