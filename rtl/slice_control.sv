// Sequences the feed, the slots, the register-set copies, the bond-order unit and the zeta and force item streams.
module slice_control
  import tersoff_pkg::*;
  import lane_count_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  output logic [1:0]                   tick,
  output logic [1:0]                   tick_next,

  // FEED RECORDS
  input  logic                         head_valid,
  input  logic [FEED_W-1:0]            head_record,
  output logic                         head_pop,

  // PAIR UNIT
  output logic                         center_load,
  output logic                         neighbor_load,
  output logic [SLOT_W-1:0]            free_slot,
  input  logic                         slot_taken,
  input  logic [INDEX_W-1:0]           slot_center,
  input  logic                         atom_resolved,
  input  logic                         overflow,
  input  logic                         paired,
  input  logic [SLOT_W-1:0]            paired_slot,
  input  logic [J_W-1:0]               paired_count,

  // TABLE WRITES
  output logic                         table_write,
  output logic [1:0]                   table_select,
  output logic                         angle_write,
  output logic [CUTOFF_W-1:0]          cutoff,

  // BOND-ORDER UNIT
  output logic                         bond_start,
  output logic [SLOT_W-1:0]            bond_slot,
  output logic [J_W-1:0]               bond_count,
  output logic                         bond_issue_enable,
  input  logic                         bond_busy,
  input  logic                         bond_done,
  output logic                         transfer,
  output logic                         transfer_buffer,

  // ZETA ACCUMULATOR
  output logic                         zeta_block_end,
  input  logic [SLOT_W-1:0]            zeta_move_slot,
  output logic [J_W-1:0]               zeta_move_count,
  input  logic                         zeta_done,

  // FORCE ACCUMULATOR
  output logic                         force_block_end,
  input  logic [SLOT_W-1:0]            force_move_slot,
  output logic [J_W-1:0]               force_move_count,
  output logic [INDEX_W-1:0]           force_move_center,
  input  logic [SLOT_W-1:0]            fetch_slot,
  output logic [J_W-1:0]               fetch_count,
  output logic [SLOT_W:0]              fetch_limit,
  input  logic                         atom_drained,
  output logic                         drain_start,
  output logic [COUNT_W-1:0]           drain_count,
  input  logic                         drain_busy,
  input  logic                         clearing,
  output logic                         frame_error,

  // COPIES FROM THE PAIR-VECTOR SRAMS: REQUESTER 1 FORCE, 2 ZETA
  output logic [1:0]                   force_copy_request,
  output logic [1:0][SLOT_W+J_W-2:0]   force_copy_address,
  input  logic [1:0]                   force_copy_grant,
  output logic [1:0]                   zeta_copy_request,
  output logic [1:0][SLOT_W+J_W-2:0]   zeta_copy_address,
  input  logic [1:0]                   zeta_copy_grant,
  output logic [1:0]                   set_zeta_write,   // the copies land in the register sets next cycle
  output logic [1:0]                   set_force_write,
  output logic [1:0]                   set_copy_buffer,
  output logic [2*J_W-1:0]             set_copy_entry,

  // REGISTER-SET READS
  output logic                         zeta_read_buffer,
  output logic [J_W-1:0]               zeta_read_j,
  output logic [J_W-1:0]               zeta_read_k,
  output logic                         force_read_buffer,
  output logic [J_W-1:0]               force_read_j,
  output logic [J_W-1:0]               force_read_k,

  // LANE ITEMS, HELD FOR A PERIOD OF FOUR CYCLES
  output logic [LANES-1:0]             force_valid,
  output logic [LANES-1:0]             force_real,
  output logic [LANES-1:0]             force_radial,
  output logic [LANES-1:0][J_W-1:0]    force_j,
  output logic [LANES-1:0][J_W-1:0]    force_k,
  output logic [LANES-1:0]             zeta_valid,
  output logic [LANES-1:0][J_W-1:0]    zeta_j,
  output logic [LANES-1:0][J_W-1:0]    zeta_k
);

  // ZETA LEAD
  // A four-neighbor atom takes ATOM_PERIOD cycles in the lanes. After the last period of its zeta
  // block starts, its zeta sums move out after 22 cycles and four bank writes follow; the bond-order
  // unit then issues its four pairs in 7 cycles and writes the last kappa 18 cycles later; the force
  // block starts at the next period boundary. The zeta pass therefore runs LEAD atoms ahead.
  localparam int PERIOD       = 4;
  localparam int ATOM_PERIOD  = 24 / LANES;
  localparam int ZETA_BLOCK   = ATOM_PERIOD - PERIOD;
  localparam int ZETA_TO_BOND = 22 + 4;
  localparam int BOND_SPAN    = 7 + 18;
  localparam int LATENCY      = ZETA_BLOCK + ZETA_TO_BOND + BOND_SPAN + PERIOD;
  localparam int LEAD         = (LATENCY + ATOM_PERIOD - 1) / ATOM_PERIOD;

  localparam int SEQ_W = SLOT_W + 1;
  typedef logic [SEQ_W-1:0] seq_t;

  // ITERATION OVER THE PAIRS OF NEIGHBORS
  typedef struct packed {
    logic [J_W-1:0] a;
    logic [J_W-1:0] b;
    logic           pseudo;
  } cursor_t;

  function automatic cursor_t advance(input cursor_t cursor, input logic [J_W-1:0] count);
    cursor_t next;
    next = cursor;
    if (cursor.a + J_W'(1) < count) begin
      if (cursor.b + J_W'(1) == count) begin
        next.a = cursor.a + J_W'(1);
        next.b = cursor.a + J_W'(2);
      end else begin
        next.b = cursor.b + J_W'(1);
      end
    end else begin
      next.pseudo = 1'b0;
    end
    return next;
  endfunction

  function automatic logic [3:0] pair_count(input logic [J_W-1:0] count);
    case (count)
      3'd2: return 4'd1;
      3'd3: return 4'd3;
      3'd4: return 4'd6;
      3'd5: return 4'd10;
      3'd6: return 4'd15;
      default: return 4'd0;
    endcase
  endfunction

  function automatic logic [3:0] periods_for(input logic [4:0] items);
    return 4'((items + 5'(LANES - 1)) / 5'(LANES));
  endfunction

  function automatic logic [3:0] maximum(input logic [3:0] x, input logic [3:0] y);
    return (x > y) ? x : y;
  endfunction

  // SLOT TABLE
  logic [INDEX_W-1:0] slot_center_table [0:SLOTS-1];
  logic [J_W-1:0]     slot_count_table [0:SLOTS-1];

  seq_t alloc_seq;
  seq_t paired_seq;
  seq_t zeta_copy_seq;
  seq_t zeta_seq;
  seq_t zeta_done_seq;
  seq_t bond_seq;
  seq_t bond_done_seq;
  seq_t force_copy_seq;
  seq_t force_seq;
  seq_t drained_seq;
  logic [SLOT_W:0] pending;

  // TICK
  assign tick_next = rst_n ? tick + 2'd1 : '0;

  always_ff @(posedge clk) begin
    tick <= tick_next;
  end

  always_ff @(posedge clk) begin
    if (slot_taken) begin
      slot_center_table[free_slot] <= slot_center;
    end
    if (paired) begin
      slot_count_table[paired_slot] <= paired_count;
    end
  end

  assign free_slot = alloc_seq[SLOT_W-1:0];
  assign zeta_move_count = slot_count_table[zeta_move_slot];
  assign force_move_count = slot_count_table[force_move_slot];
  assign force_move_center = slot_center_table[force_move_slot];
  assign fetch_count = slot_count_table[fetch_slot];
  assign fetch_limit = force_seq;

  // FEED DISPATCH
  logic [1:0]          head_kind;
  logic                head_last;
  logic                quiet;
  logic                slot_room;
  logic                draining;
  logic                drain_seen;
  logic                frame_end_pop;

  assign head_kind = head_record[FEED_KIND_LSB +: FEED_KIND_W];
  assign head_last = head_record[FEED_LAST_BIT];
  assign quiet = (pending == '0) && (alloc_seq == drained_seq) && !clearing;
  assign slot_room = (SEQ_W'(alloc_seq - drained_seq) + SEQ_W'(pending)) < SEQ_W'(SLOTS);

  always_comb begin
    head_pop = 1'b0;
    center_load = 1'b0;
    neighbor_load = 1'b0;
    table_write = 1'b0;
    angle_write = 1'b0;
    drain_start = 1'b0;
    if (head_valid && !clearing && !draining) begin
      case (head_kind)
        KIND_CENTER: begin
          if (head_last) begin
            head_pop = 1'b1;
          end else if (slot_room) begin
            center_load = 1'b1;
            head_pop = 1'b1;
          end
        end
        KIND_NEIGHBOR: begin
          neighbor_load = !tick[0];
          head_pop = !tick[0];
        end
        KIND_TABLE: begin
          if (quiet) begin
            table_write = (head_record[FEED_TABLE_LSB +: TABLE_SELECT_W] < TABLE_G);
            angle_write = (head_record[FEED_TABLE_LSB +: TABLE_SELECT_W] == TABLE_G);
            head_pop = 1'b1;
          end
        end
        default: begin
          drain_start = quiet;
        end
      endcase
    end
    if (frame_end_pop) begin
      head_pop = 1'b1;
    end
  end

  assign table_select = head_record[FEED_TABLE_LSB +: 2];
  assign drain_count = head_record[FEED_ATOM_COUNT_LSB +: COUNT_W];

  always_ff @(posedge clk) begin
    if (head_valid && quiet && !clearing && !draining && head_kind == KIND_TABLE
        && head_record[FEED_TABLE_LSB +: TABLE_SELECT_W] == TABLE_PARAM
        && head_record[FEED_ENTRY_LSB +: ENTRY_W] == '0) begin
      cutoff <= head_record[FEED_DATA_LSB +: CUTOFF_W];
    end
  end

  // FRAME END
  // The frame-end record stays at the head until its partial records have gone out.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_seen <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      if (drain_start) begin
        draining <= 1'b1;
        drain_seen <= 1'b0;
      end else if (draining && drain_seen && !drain_busy) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain_seen <= 1'b1;
      end
      if (overflow) begin
        frame_error <= 1'b1;
      end else if (draining && drain_seen && !drain_busy) begin
        frame_error <= 1'b0;
      end
    end
  end

  assign frame_end_pop = draining && drain_seen && !drain_busy;

  // SEQUENCE COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_seq <= '0;
      paired_seq <= '0;
      zeta_done_seq <= '0;
      bond_done_seq <= '0;
      drained_seq <= '0;
      pending <= '0;
    end else begin
      alloc_seq <= alloc_seq + SEQ_W'(slot_taken);
      paired_seq <= paired_seq + SEQ_W'(paired);
      zeta_done_seq <= zeta_done_seq + SEQ_W'(zeta_done);
      bond_done_seq <= bond_done_seq + SEQ_W'(bond_done);
      drained_seq <= drained_seq + SEQ_W'(atom_drained);
      pending <= pending + (SLOT_W+1)'(center_load) - (SLOT_W+1)'(atom_resolved);
    end
  end

  // STREAM STATE
  logic          zeta_active;
  seq_t          zeta_atom;
  logic [J_W-1:0] zeta_count;
  logic [3:0]    zeta_periods;
  cursor_t       zeta_cursor;
  logic [J_W-1:0] zeta_previous;
  logic          force_active;
  seq_t          force_atom;
  logic [J_W-1:0] force_count;
  logic [3:0]    force_periods;
  cursor_t       force_cursor;
  logic [J_W-1:0] force_previous;
  logic [6:0]    force_cycles_left;      // one in the first cycle after the block's last period

  // BOND-ORDER STARTS
  // The unit writes kappa and rho into the staging buffer of its atom, which the atom two places
  // earlier frees when it moves into the force set. A move waits for the force block of the atom
  // two places earlier to have issued all its items.
  seq_t transfer_seq;
  seq_t transfer_gap;

  assign bond_start = !bond_busy && (SEQ_W'(zeta_done_seq - bond_seq) != '0);
  assign bond_slot = bond_seq[SLOT_W-1:0];
  assign bond_count = slot_count_table[bond_seq[SLOT_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bond_seq <= '0;
    end else if (bond_start) begin
      bond_seq <= bond_seq + 1'b1;
    end
  end

  // The active atom of the bond-order unit is bond_seq - 1 once it has started. Its first write
  // lands 18 cycles after its first issue, so it may issue while the move two atoms back is still
  // to come, once that move is sure to happen by then: the force block four atoms back has ended
  // or ends within 17 cycles, and the bond-order results two atoms back, issued before this atom's,
  // are written within 16.
  seq_t bond_active;
  seq_t bond_force_gap;
  assign bond_active = bond_seq - 1'b1;
  assign bond_force_gap = bond_active - force_seq;
  assign bond_issue_enable = (SEQ_W'(bond_active - transfer_seq) < SEQ_W'(2))
                             || (bond_force_gap <= SEQ_W'(2))
                             || (bond_force_gap == SEQ_W'(3) && force_cycles_left <= 7'd17);

  assign transfer_gap = transfer_seq - force_seq;
  assign transfer = (SEQ_W'(bond_done_seq - transfer_seq) != '0)
                    && (transfer_gap == '0
                        || (transfer_gap == SEQ_W'(1) && !force_active && !(|force_valid)));
  assign transfer_buffer = transfer_seq[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transfer_seq <= '0;
    end else if (transfer) begin
      transfer_seq <= transfer_seq + 1'b1;
    end
  end

  // COPIES
  // Even entries come from SRAM 0 and odd entries from SRAM 1. A copy fills the buffer of its atom
  // once the block of the atom two places earlier has issued all its items.
  logic          zeta_copy_busy;
  logic [J_W-1:0] zeta_copy_next [0:1];
  logic [J_W-1:0] zeta_copy_total;
  logic          force_copy_busy;
  logic [J_W-1:0] force_copy_next [0:1];
  logic [J_W-1:0] force_copy_total;
  logic [1:0]    zeta_copy_landing;
  logic [1:0]    force_copy_landing;
  logic          zeta_copy_can_start;
  logic          force_copy_can_start;
  seq_t          zeta_copy_gap;
  seq_t          force_copy_gap;

  assign zeta_copy_gap = zeta_copy_seq - zeta_seq;
  assign force_copy_gap = force_copy_seq - force_seq;
  assign zeta_copy_can_start = !zeta_copy_busy && (SEQ_W'(paired_seq - zeta_copy_seq) != '0)
                               && (zeta_copy_gap == '0
                                   || (zeta_copy_gap == SEQ_W'(1) && !zeta_active && !(|zeta_valid)));
  assign force_copy_can_start = !force_copy_busy && (SEQ_W'(paired_seq - force_copy_seq) != '0)
                                && (force_copy_gap == '0
                                    || (force_copy_gap == SEQ_W'(1) && !force_active && !(|force_valid)));

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      zeta_copy_request[s] = zeta_copy_busy && zeta_copy_next[s] < zeta_copy_total;
      zeta_copy_address[s] = {zeta_copy_seq[SLOT_W-1:0], zeta_copy_next[s][J_W-1:1]};
      force_copy_request[s] = force_copy_busy && force_copy_next[s] < force_copy_total;
      force_copy_address[s] = {force_copy_seq[SLOT_W-1:0], force_copy_next[s][J_W-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeta_copy_busy <= 1'b0;
      force_copy_busy <= 1'b0;
      zeta_copy_seq <= '0;
      force_copy_seq <= '0;
      zeta_copy_landing <= '0;
      force_copy_landing <= '0;
    end else begin
      zeta_copy_landing <= zeta_copy_request & zeta_copy_grant;
      force_copy_landing <= force_copy_request & force_copy_grant;

      if (zeta_copy_can_start) begin
        zeta_copy_busy <= 1'b1;
      end else if (zeta_copy_busy && !(|zeta_copy_request) && !(|zeta_copy_landing)) begin
        zeta_copy_busy <= 1'b0;
        zeta_copy_seq <= zeta_copy_seq + 1'b1;
      end
      if (force_copy_can_start) begin
        force_copy_busy <= 1'b1;
      end else if (force_copy_busy && !(|force_copy_request) && !(|force_copy_landing)) begin
        force_copy_busy <= 1'b0;
        force_copy_seq <= force_copy_seq + 1'b1;
      end
    end

    if (zeta_copy_can_start) begin
      zeta_copy_next[0] <= 3'd0;
      zeta_copy_next[1] <= 3'd1;
      zeta_copy_total <= slot_count_table[zeta_copy_seq[SLOT_W-1:0]];
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (zeta_copy_request[s] && zeta_copy_grant[s]) begin
          zeta_copy_next[s] <= zeta_copy_next[s] + 3'd2;
        end
      end
    end
    if (force_copy_can_start) begin
      force_copy_next[0] <= 3'd0;
      force_copy_next[1] <= 3'd1;
      force_copy_total <= slot_count_table[force_copy_seq[SLOT_W-1:0]];
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (force_copy_request[s] && force_copy_grant[s]) begin
          force_copy_next[s] <= force_copy_next[s] + 3'd2;
        end
      end
    end
  end

  // The register sets take the copies a cycle ahead, so that their clock gates open from flops. A
  // copy's sequence number holds until its last word has landed.
  always_comb begin
    set_zeta_write = rst_n ? zeta_copy_request & zeta_copy_grant : '0;
    set_force_write = rst_n ? force_copy_request & force_copy_grant : '0;
    for (int s = 0; s < 2; s++) begin
      set_copy_buffer[s] = zeta_copy_grant[s] ? zeta_copy_seq[0] : force_copy_seq[0];
      set_copy_entry[s*J_W +: J_W] = zeta_copy_grant[s] ? zeta_copy_next[s] : force_copy_next[s];
    end
  end

  // STREAMS
  // Blocks start at period boundaries. A zeta block lasts long enough for the previous atom's
  // zeta writes (two cycles per neighbor, since they give way to bond-order reads, and two more),
  // a force block for the previous atom's drain (two cycles per neighbor and four more).
  logic zeta_ready;
  logic force_ready;
  logic [J_W-1:0] zeta_next_count;
  logic [J_W-1:0] force_next_count;
  logic [3:0] zeta_next_periods;
  logic [3:0] force_next_periods;

  assign zeta_next_count = slot_count_table[zeta_seq[SLOT_W-1:0]];
  assign force_next_count = slot_count_table[force_seq[SLOT_W-1:0]];
  assign zeta_ready = (SEQ_W'(zeta_copy_seq - zeta_seq) != '0) && (SEQ_W'(zeta_seq - force_seq) < SEQ_W'(LEAD));
  assign force_ready = (SEQ_W'(force_copy_seq - force_seq) != '0) && (SEQ_W'(transfer_seq - force_seq) != '0);
  assign zeta_next_periods = maximum(periods_for(5'(pair_count(zeta_next_count) == 0 ? 4'd1 : pair_count(zeta_next_count))),
                                     4'((5'(zeta_previous) + 5'd2) / 5'd2));
  assign force_next_periods = maximum(periods_for(5'(pair_count(force_next_count)) + 5'(force_next_count <= 3'd2)),
                                      4'((5'(force_previous) + 5'd3) / 5'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zeta_active <= 1'b0;
      force_active <= 1'b0;
      zeta_seq <= '0;
      force_seq <= '0;
      zeta_previous <= '0;
      force_previous <= '0;
      zeta_block_end <= 1'b0;
      force_block_end <= 1'b0;
      force_cycles_left <= '0;
      zeta_valid <= '0;
      force_valid <= '0;
    end else begin
      zeta_block_end <= 1'b0;
      force_block_end <= 1'b0;
      if (force_cycles_left != '0) begin
        force_cycles_left <= force_cycles_left - 7'd1;
      end
      if (tick == 2'd3) begin
        // ZETA STREAM
        begin
          logic          active;
          seq_t          atom;
          logic [J_W-1:0] count;
          logic [3:0]    periods;
          cursor_t       cursor;
          active = zeta_active;
          atom = zeta_atom;
          count = zeta_count;
          periods = zeta_periods;
          cursor = zeta_cursor;
          if (!active && zeta_ready) begin
            active = 1'b1;
            atom = zeta_seq;
            count = zeta_next_count;
            periods = zeta_next_periods;
            cursor = '{a: '0, b: 3'd1, pseudo: 1'b0};
            zeta_seq <= zeta_seq + 1'b1;
            zeta_previous <= zeta_next_count;
          end
          for (int l = 0; l < LANES; l++) begin
            zeta_valid[l] <= active && (cursor.a + J_W'(1) < count);
            zeta_j[l] <= cursor.a;
            zeta_k[l] <= cursor.b;
            cursor = advance(cursor, count);
          end
          zeta_atom <= atom;
          zeta_count <= count;
          zeta_cursor <= cursor;
          if (active) begin
            zeta_block_end <= (periods == 4'd1);
            zeta_periods <= periods - 4'd1;
            zeta_active <= (periods != 4'd1);
          end
        end

        // FORCE STREAM
        begin
          logic          active;
          seq_t          atom;
          logic [J_W-1:0] count;
          logic [3:0]    periods;
          cursor_t       cursor;
          active = force_active;
          atom = force_atom;
          count = force_count;
          periods = force_periods;
          cursor = force_cursor;
          if (!active && force_ready) begin
            active = 1'b1;
            atom = force_seq;
            count = force_next_count;
            periods = force_next_periods;
            cursor = '{a: '0, b: 3'd1, pseudo: (force_next_count <= 3'd2)};
            force_seq <= force_seq + 1'b1;
            force_previous <= force_next_count;
            force_cycles_left <= 7'({force_next_periods, 2'b00}) + 7'd1;
          end
          for (int l = 0; l < LANES; l++) begin
            if (cursor.a + J_W'(1) < count) begin
              force_valid[l] <= active;
              force_real[l] <= 1'b1;
              force_radial[l] <= (cursor.a == '0) || (cursor.a == 3'd1 && cursor.b == 3'd2);
              force_j[l] <= (cursor.a == '0 && cursor.b == 3'd2) ? 3'd2 : cursor.a;
              force_k[l] <= (cursor.a == '0 && cursor.b == 3'd2) ? 3'd0 : cursor.b;
            end else begin
              force_valid[l] <= active && cursor.pseudo;
              force_real[l] <= 1'b0;
              force_radial[l] <= 1'b1;
              force_j[l] <= '0;
              force_k[l] <= '0;
            end
            cursor = advance(cursor, count);
          end
          force_atom <= atom;
          force_count <= count;
          force_cursor <= cursor;
          if (active) begin
            force_block_end <= (periods == 4'd1);
            force_periods <= periods - 4'd1;
            force_active <= (periods != 4'd1);
          end
        end
      end
    end
  end

  // REGISTER-SET READS
  // Lane l takes its force item in tick l and its zeta item in tick l + 2.
  always_comb begin
    force_read_buffer = force_atom[0];
    zeta_read_buffer = zeta_atom[0];
    force_read_j = force_j[0];
    force_read_k = force_k[0];
    zeta_read_j = zeta_j[0];
    zeta_read_k = zeta_k[0];
    for (int l = 1; l < LANES; l++) begin
      if (tick == 2'(l)) begin
        force_read_j = force_j[l];
        force_read_k = force_k[l];
      end
      if (tick == 2'(l + 2)) begin
        zeta_read_j = zeta_j[l];
        zeta_read_k = zeta_k[l];
      end
    end
  end

endmodule
