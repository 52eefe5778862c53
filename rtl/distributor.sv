// Walks the owned atoms' neighbor lists and feeds each atom and its neighbors to its slice.
module distributor
  import tersoff_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,        // core reset or frame abort
  input  logic                              core_rst_n,   // core reset alone
  input  logic                              start,
  input  logic [COUNT_W-1:0]                atom_count,
  input  logic [COUNT_W-1:0]                owned_count,
  input  logic [12:0]                       list_words,
  output logic                              first_record,
  output logic                              frame_error,
  output logic [1:0]                        list_read,
  output logic [1:0][10:0]                  list_addr,
  input  logic [1:0][38:0]                  list_data,
  output logic [1:0]                        position_read,
  output logic [1:0][7:0]                   position_addr,
  input  logic [1:0][255:0]                 position_data,
  input  logic                              table_valid,
  input  logic [ENTRY_W-1:0]                table_entry,
  input  logic [TABLE_SELECT_W-1:0]         table_select,
  input  logic [TABLE_DATA_W-1:0]           table_data,
  output logic                              table_ready,
  output logic                              table_pending,
  output logic [SLICES-1:0]                 feed_valid,
  output logic [SLICES-1:0][FEED_W-1:0]     feed_data,
  input  logic [SLICES-1:0]                 feed_ready
);

  localparam int ListDepth   = 4;   // list words read ahead
  localparam int QueueDepth  = 8;   // record reads waiting for each position SRAM
  localparam int BufferDepth = 8;   // records of each feed between request and send
  localparam int CoordBits   = 3 * COORD_W;
  localparam int TableSettle = 4;   // cycles from a feed's last send until every slice has written it

  // FRAME STATE
  logic               walking;        // from start until every feed has sent the frame end
  logic               walk_done;      // every owned atom's records are requested
  logic               center_pending; // the next record is the center of the next atom
  logic [COUNT_W-1:0] atom_index;
  logic               frame_end_sent;
  logic               first_seen;

  // LIST READER
  // A list word is checked as it is read: entries at or above atom_count are dropped from the
  // kept mask and flag the frame error once the expander uses the word.
  typedef struct packed {
    logic       last;
    logic       dropped;
    logic [2:0] kept;
    logic [2:0][INDEX_W-1:0] index;
  } list_entry_t;

  list_entry_t              list_queue [ListDepth];
  logic [2:0]               list_wp;
  logic [2:0]               list_rp;
  logic [2:0]               list_count;
  logic [12:0]              read_ptr;
  logic                     list_launch;
  logic                     read_pending;
  logic                     read_bank;
  logic [LIST_WORD_W-1:0]   read_word;
  list_entry_t              read_entry;

  assign list_count = list_wp - list_rp;
  assign list_launch = walking && !walk_done && read_ptr < list_words
                   && 3'(list_count + 3'(read_pending)) < 3'(ListDepth);

  always_comb begin
    list_read = '0;
    list_addr = '0;
    list_read[read_ptr[0]] = list_launch;
    list_addr[0] = read_ptr[11:1];
    list_addr[1] = read_ptr[11:1];
  end

  assign read_word = list_data[read_bank];

  always_comb begin
    read_entry.last = read_word[LIST_LAST_BIT];
    read_entry.dropped = 1'b0;
    for (int k = 0; k < LIST_ENTRIES; k++) begin
      logic [LIST_INDEX_W-1:0] entry;
      logic                    present;
      entry = read_word[k*LIST_INDEX_W +: LIST_INDEX_W];
      present = 2'(k) < read_word[LIST_COUNT_LSB +: LIST_COUNT_W];
      read_entry.index[k] = entry[INDEX_W-1:0];
      read_entry.kept[k] = present && entry < LIST_INDEX_W'(atom_count);
      read_entry.dropped = read_entry.dropped || (present && entry >= LIST_INDEX_W'(atom_count));
    end
  end

  // EXPANDER
  // Each cycle takes the next two records of the walk: the center, then the kept entries of the
  // head word and, when the head word is not its atom's last, of the word after it. When the first
  // record ends an atom, the second is the next atom's center, which needs no list word. A run of
  // four-neighbor atoms (three entries and one) takes five cycles for two atoms.
  list_entry_t        head;
  list_entry_t        after;          // the word after the head
  logic               head_valid;
  logic               after_valid;
  logic [2:0]         consumed;       // entries of the head word already taken
  logic [2:0]         remaining;
  logic [2:0]         first_bit;
  logic [2:0]         second_bit;
  logic [2:0]         after_bit;      // first kept entry of the word after the head
  logic               use_after;      // record 1 comes from the word after the head
  logic               after_done;     // and that was its only kept entry
  logic [2:0]         emitted;
  logic               pop;
  logic               atom_end;
  logic [1:0]         feed;
  logic [1:0]         feed1;
  logic               more_atoms;     // an owned atom follows the current one
  logic               next_center;
  logic               record0_valid;
  logic               record1_valid;
  logic [INDEX_W-1:0] record0_index;
  logic [INDEX_W-1:0] record1_index;
  logic               go;
  logic               space_ok;

  function automatic logic [2:0] lowest(input logic [2:0] mask);
    return mask[0] ? 3'b001 : mask[1] ? 3'b010 : mask[2] ? 3'b100 : 3'b000;
  endfunction

  function automatic logic [INDEX_W-1:0] pick(input list_entry_t word, input logic [2:0] one_hot);
    return one_hot[0] ? word.index[0] : one_hot[1] ? word.index[1] : word.index[2];
  endfunction

  assign head = list_queue[list_rp[1:0]];
  assign after = list_queue[2'(list_rp[1:0] + 2'd1)];
  assign head_valid = list_count != 3'd0;
  assign after_valid = list_count >= 3'd2;
  assign remaining = head.kept & ~consumed;
  assign first_bit = lowest(remaining);
  assign second_bit = lowest(remaining & ~first_bit);
  assign after_bit = lowest(after.kept);
  assign emitted = center_pending ? first_bit : first_bit | second_bit;
  assign feed = atom_index[1:0];

  // An empty head word yields no record; it is only dropped.
  assign record0_valid = center_pending || first_bit != 3'b000;
  assign record0_index = center_pending ? atom_index[INDEX_W-1:0] : pick(head, first_bit);
  assign use_after = record0_valid && (center_pending ? first_bit == 3'b000 : second_bit == 3'b000)
                  && !head.last && after_valid && after_bit != 3'b000;
  assign after_done = use_after && (after.kept & ~after_bit) == 3'b000;
  assign next_center = record0_valid && head.last && more_atoms
                    && (center_pending ? first_bit == 3'b000 : second_bit == 3'b000);
  assign record1_valid = next_center || use_after || (center_pending ? first_bit != 3'b000 : second_bit != 3'b000);
  assign record1_index = next_center ? atom_index[INDEX_W-1:0] + 1'b1
                       : use_after ? pick(after, after_bit)
                       : center_pending ? pick(head, first_bit) : pick(head, second_bit);
  assign feed1 = feed + 2'(next_center);
  assign pop = (remaining & ~emitted) == 3'b000;
  assign atom_end = use_after ? after_done && after.last : pop && head.last;

  // ASSEMBLY BUFFER POINTERS
  logic [SLICES-1:0][3:0] buffer_head;
  logic [SLICES-1:0][3:0] buffer_tail;
  logic [SLICES-1:0]      buffer_empty;
  logic [3:0]             buffer_used;
  logic [3:0]             buffer_used1;

  for (genvar f = 0; f < SLICES; f++) begin : g_empty
    assign buffer_empty[f] = buffer_head[f] == buffer_tail[f];
  end

  assign buffer_used = buffer_tail[feed] - buffer_head[feed];
  assign buffer_used1 = buffer_tail[feed + 2'd1] - buffer_head[feed + 2'd1];

  // REQUEST QUEUE POINTERS
  logic [1:0][3:0] queue_wp;
  logic [1:0][3:0] queue_rp;
  logic [1:0][3:0] queue_used;

  assign queue_used[0] = queue_wp[0] - queue_rp[0];
  assign queue_used[1] = queue_wp[1] - queue_rp[1];

  // Room for this cycle's records and for those still in the record stage.
  assign space_ok = buffer_used <= 4'(BufferDepth - 2) && buffer_used1 <= 4'(BufferDepth - 2)
                 && queue_used[0] <= 4'(QueueDepth - 4)
                 && queue_used[1] <= 4'(QueueDepth - 4);
  assign go = walking && !walk_done && head_valid && space_ok;

  // RECORD STAGE AND LAST FLAGS
  // A record's last flag is known only when the next record is chosen: it is set when that one is
  // a center, or when the walk ends. Until then the record stays pending and is not sent.
  logic               stage_valid0;
  logic               stage_valid1;
  logic [1:0]         stage_feed0;
  logic [1:0]         stage_feed1;
  logic [2:0]         stage_tag0;
  logic [2:0]         stage_tag1;
  logic [INDEX_W-1:0] stage_index0;
  logic [INDEX_W-1:0] stage_index1;
  logic               stage_center0;
  logic               stage_center1;
  logic               stage_final0;
  logic               stage_last0;
  logic               pending_valid;
  logic [1:0]         pending_feed;
  logic [2:0]         pending_tag;
  logic               close_valid;
  logic [1:0]         close_feed;
  logic [2:0]         close_tag;
  logic               close_last;

  // CONTROL
  logic [SLICES-1:0]       broadcast_pending;
  logic [FEED_W-1:0]       broadcast_record;
  logic                    broadcast_table;   // the broadcast record is a table write
  logic [2:0]              table_settle;
  logic                    table_owed;
  logic                    table_take;
  logic                    frame_end_ready;
  logic [SLICES-1:0]       send_record;
  logic [SLICES-1:0]       send_broadcast;
  logic [SLICES-1:0]       ready_seen;

  assign table_take = !walking && !start && table_valid && broadcast_pending == '0 && table_settle == '0
                    && !table_ready;
  assign table_owed = broadcast_table && (broadcast_pending != '0 || table_settle != '0);
  assign table_pending = table_valid || broadcast_pending != '0 || table_settle != '0;
  assign frame_end_ready = walking && walk_done && !frame_end_sent && !pending_valid && !close_valid
                        && buffer_empty == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_done <= 1'b0;
      center_pending <= 1'b0;
      atom_index <= '0;
      more_atoms <= 1'b0;
      frame_end_sent <= 1'b0;
      first_seen <= 1'b0;
      frame_error <= 1'b0;
      read_ptr <= '0;
      read_pending <= 1'b0;
      read_bank <= 1'b0;
      list_wp <= '0;
      list_rp <= '0;
      consumed <= '0;
      buffer_tail <= '0;
      stage_valid0 <= 1'b0;
      stage_valid1 <= 1'b0;
      pending_valid <= 1'b0;
      close_valid <= 1'b0;
      table_ready <= 1'b0;
      first_record <= 1'b0;
    end else begin
      // A frame without owned atoms starts with its frame end, which is a feed record too.
      table_ready <= table_take;
      first_record <= walking && !first_seen && (send_record | send_broadcast) != '0;
      if ((send_record | send_broadcast) != '0) begin
        first_seen <= 1'b1;
      end

      // FRAME START AND END
      if (start) begin
        walking <= 1'b1;
        walk_done <= owned_count == '0;
        center_pending <= 1'b1;
        atom_index <= '0;
        more_atoms <= owned_count > 11'd1;
        frame_end_sent <= 1'b0;
        first_seen <= 1'b0;
        frame_error <= 1'b0;
        read_ptr <= '0;
        list_wp <= '0;
        list_rp <= '0;
        consumed <= '0;
      end else if (frame_end_sent && broadcast_pending == '0) begin
        walking <= 1'b0;
      end

      // LIST READS
      read_pending <= list_launch;
      read_bank <= read_ptr[0];
      if (list_launch) begin
        read_ptr <= read_ptr + 13'd1;
      end
      if (read_pending) begin
        list_queue[list_wp[1:0]] <= read_entry;
        list_wp <= list_wp + 3'd1;
      end

      // EXPANSION
      stage_valid0 <= go && record0_valid;
      stage_valid1 <= go && record1_valid;
      if (go) begin
        stage_feed0 <= feed;
        stage_feed1 <= feed1;
        stage_tag0 <= buffer_tail[feed][2:0];
        stage_tag1 <= next_center ? buffer_tail[feed1][2:0] : buffer_tail[feed][2:0] + 3'd1;
        stage_index0 <= record0_index;
        stage_index1 <= record1_index;
        stage_center0 <= center_pending;
        stage_center1 <= next_center;
        stage_final0 <= record1_valid;
        stage_last0 <= next_center;
        if (next_center) begin
          buffer_tail[feed] <= buffer_tail[feed] + 4'd1;
          buffer_tail[feed1] <= buffer_tail[feed1] + 4'd1;
        end else begin
          buffer_tail[feed] <= buffer_tail[feed] + 4'(record0_valid) + 4'(record1_valid);
        end
        center_pending <= atom_end && !next_center;
        if (use_after && after_done) begin
          consumed <= 3'b000;
          list_rp <= list_rp + 3'd2;
          frame_error <= frame_error || head.dropped || after.dropped;
        end else if (use_after) begin
          consumed <= after_bit;
          list_rp <= list_rp + 3'd1;
          frame_error <= frame_error || head.dropped;
        end else if (pop) begin
          consumed <= 3'b000;
          list_rp <= list_rp + 3'd1;
          frame_error <= frame_error || head.dropped;
        end else begin
          consumed <= consumed | emitted;
        end
        if (atom_end) begin
          atom_index <= atom_index + 1'b1;
          more_atoms <= atom_index + 11'd2 < owned_count;
          walk_done <= atom_index + 1'b1 == owned_count;
        end
      end

      // LAST FLAGS
      close_valid <= 1'b0;
      if (go && record0_valid) begin
        close_valid <= pending_valid;
        close_feed <= pending_feed;
        close_tag <= pending_tag;
        close_last <= center_pending;
        pending_valid <= 1'b1;
        pending_feed <= record1_valid ? feed1 : feed;
        pending_tag <= next_center ? buffer_tail[feed1][2:0] : buffer_tail[feed][2:0] + 3'(record1_valid);
      end else if (walk_done && pending_valid) begin
        close_valid <= 1'b1;
        close_feed <= pending_feed;
        close_tag <= pending_tag;
        close_last <= 1'b1;
        pending_valid <= 1'b0;
      end

      if (frame_end_ready) begin
        frame_end_sent <= 1'b1;
      end
    end
  end

  // BROADCASTS: table writes between frames, the frame end after the last record
  // A table write is owed from its take until every slice has written it, TableSettle cycles after
  // the last feed sent it, and only the core reset forgets it. A frame abort in that time arms all
  // four feeds again, because a record sent just before the abort is flushed from the slice's port
  // register. Writing an entry twice is harmless. A pending frame end is dropped by an abort.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      broadcast_pending <= '0;
      broadcast_table <= 1'b0;
      table_settle <= '0;
    end else if (!rst_n) begin
      broadcast_pending <= {SLICES{table_owed}};
      table_settle <= '0;
    end else begin
      if (table_settle != '0) begin
        table_settle <= table_settle - 3'd1;
      end
      if (table_take) begin
        broadcast_pending <= '1;
        broadcast_table <= 1'b1;
        broadcast_record <= '0;
        broadcast_record[FEED_KIND_LSB +: FEED_KIND_W] <= KIND_TABLE;
        broadcast_record[FEED_ENTRY_LSB +: ENTRY_W] <= table_entry;
        broadcast_record[FEED_TABLE_LSB +: TABLE_SELECT_W] <= table_select;
        broadcast_record[FEED_DATA_LSB +: TABLE_DATA_W] <= table_data;
      end else if (frame_end_ready) begin
        broadcast_pending <= '1;
        broadcast_table <= 1'b0;
        broadcast_record <= '0;
        broadcast_record[FEED_KIND_LSB +: FEED_KIND_W] <= KIND_FRAME_END;
        broadcast_record[FEED_ATOM_COUNT_LSB +: COUNT_W] <= atom_count;
      end else begin
        broadcast_pending <= broadcast_pending & ~send_broadcast;
        if (broadcast_table && broadcast_pending != '0 && (broadcast_pending & ~send_broadcast) == '0) begin
          table_settle <= 3'(TableSettle);
        end
      end
    end
  end

  // REQUEST QUEUES AND POSITION READS
  // One queue for each position SRAM (atom index bit 1), so both read every cycle when the
  // requests allow. The assembly buffer entry of each request is already reserved.
  typedef struct packed {
    logic [7:0] addr;
    logic       half;
    logic [1:0] feed;
    logic [2:0] tag;
  } request_t;

  request_t        queue [2][QueueDepth];
  request_t        request0;
  request_t        request1;
  logic [1:0]      launch;
  logic [1:0]      launch_half;
  logic [1:0][1:0] launch_feed;
  logic [1:0][2:0] launch_tag;
  logic [1:0]      launched;

  assign request0 = '{addr: stage_index0[9:2], half: stage_index0[0], feed: stage_feed0, tag: stage_tag0};
  assign request1 = '{addr: stage_index1[9:2], half: stage_index1[0], feed: stage_feed1, tag: stage_tag1};

  logic [1:0][3:0] queue_wp_next;   // queue_wp + 1

  for (genvar s = 0; s < 2; s++) begin : g_queue
    logic     push0;
    logic     push1;
    logic     push_first;
    logic     push_second;
    request_t first;

    // Up to two pushes a cycle: the first free entry takes record 0 if it goes here, else
    // record 1, and the next entry takes record 1 when both do.
    assign push0 = stage_valid0 && stage_index0[1] == 1'(s);
    assign push1 = stage_valid1 && stage_index1[1] == 1'(s);
    assign push_first = push0 || push1;
    assign push_second = push0 && push1;
    assign first = push0 ? request0 : request1;
    assign launch[s] = queue_used[s] != 4'd0;
    assign position_read[s] = launch[s];
    assign position_addr[s] = queue[s][queue_rp[s][2:0]].addr;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_wp[s] <= '0;
        queue_wp_next[s] <= 4'd1;
        queue_rp[s] <= '0;
        launched[s] <= 1'b0;
      end else begin
        launched[s] <= launch[s];
        queue_rp[s] <= queue_rp[s] + 4'(launch[s]);
        if (push_second) begin
          queue_wp[s] <= queue_wp[s] + 4'd2;
          queue_wp_next[s] <= queue_wp_next[s] + 4'd2;
        end else if (push_first) begin
          queue_wp[s] <= queue_wp_next[s];
          queue_wp_next[s] <= queue_wp_next[s] + 4'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_first) begin
        queue[s][queue_wp[s][2:0]] <= first;
      end
      if (push_second) begin
        queue[s][queue_wp_next[s][2:0]] <= request1;
      end
      if (launch[s]) begin
        launch_half[s] <= queue[s][queue_rp[s][2:0]].half;
        launch_feed[s] <= queue[s][queue_rp[s][2:0]].feed;
        launch_tag[s] <= queue[s][queue_rp[s][2:0]].tag;
      end
    end
  end

  // READ RETURN
  logic [1:0]                 returned;
  logic [1:0][1:0]            return_feed;
  logic [1:0][2:0]            return_tag;
  logic [1:0][CoordBits-1:0]  return_coords;

  for (genvar s = 0; s < 2; s++) begin : g_return
    logic [ATOM_W-1:0] atom;

    assign atom = launch_half[s] ? position_data[s][2*ATOM_W-1:ATOM_W] : position_data[s][ATOM_W-1:0];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        returned[s] <= 1'b0;
      end else begin
        returned[s] <= launched[s];
      end
    end

    always_ff @(posedge clk) begin
      if (launched[s]) begin
        return_feed[s] <= launch_feed[s];
        return_tag[s] <= launch_tag[s];
        return_coords[s] <= {atom[ATOM_Z_LSB +: COORD_W], atom[ATOM_Y_LSB +: COORD_W], atom[ATOM_X_LSB +: COORD_W]};
      end
    end
  end

  // ASSEMBLY BUFFERS AND FEEDS
  // Records wait here until their position has arrived and their last flag is known, and leave
  // in list order. The feed follows the boundary handshake: a record is sent only in the second
  // cycle after the slice showed ready, and every record sent is taken.
  for (genvar f = 0; f < SLICES; f++) begin : g_feed
    logic [CoordBits-1:0]   coords [BufferDepth];
    logic [INDEX_W-1:0]     index [BufferDepth];
    logic [BufferDepth-1:0] center;
    logic [BufferDepth-1:0] last;
    logic [BufferDepth-1:0] closed;
    logic [BufferDepth-1:0] arrived;
    logic [BufferDepth-1:0] slot;      // head entry, one-hot
    logic                   head_ready;
    logic [FEED_W-1:0]      record;

    // Only allocated entries are ever closed and arrived, so no empty test is needed here.
    assign head_ready = (slot & arrived & closed) != '0;
    assign send_record[f] = ready_seen[f] && head_ready;
    assign send_broadcast[f] = ready_seen[f] && !head_ready && broadcast_pending[f];

    always_comb begin
      record = '0;
      record[FEED_KIND_LSB +: FEED_KIND_W] = (slot & center) != '0 ? KIND_CENTER : KIND_NEIGHBOR;
      record[FEED_LAST_BIT] = (slot & last) != '0;
      for (int e = 0; e < BufferDepth; e++) begin
        if (slot[e]) begin
          record[FEED_X_LSB +: 3*COORD_W] = record[FEED_X_LSB +: 3*COORD_W] | coords[e];
          record[FEED_INDEX_LSB +: INDEX_W] = record[FEED_INDEX_LSB +: INDEX_W] | index[e];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_seen[f] <= 1'b0;
        feed_valid[f] <= 1'b0;
        buffer_head[f] <= '0;
        slot <= BufferDepth'(1);
        closed <= '0;
        arrived <= '0;
      end else begin
        ready_seen[f] <= feed_ready[f];
        feed_valid[f] <= send_record[f] || send_broadcast[f];
        if (send_record[f]) begin
          buffer_head[f] <= buffer_head[f] + 4'd1;
          slot <= {slot[BufferDepth-2:0], slot[BufferDepth-1]};
          closed <= closed & ~slot;
          arrived <= arrived & ~slot;
        end
        if (stage_valid0 && stage_feed0 == 2'(f)) begin
          closed[stage_tag0] <= stage_final0;
        end
        if (close_valid && close_feed == 2'(f)) begin
          closed[close_tag] <= 1'b1;
        end
        for (int s = 0; s < 2; s++) begin
          if (returned[s] && return_feed[s] == 2'(f)) begin
            arrived[return_tag[s]] <= 1'b1;
          end
        end
      end
    end

    // The feed register loads every cycle; feed_valid says whether it holds a record.
    always_ff @(posedge clk) begin
      feed_data[f] <= head_ready ? record : broadcast_record;
      if (stage_valid0 && stage_feed0 == 2'(f)) begin
        index[stage_tag0] <= stage_index0;
        center[stage_tag0] <= stage_center0;
        last[stage_tag0] <= stage_last0;
      end
      if (stage_valid1 && stage_feed1 == 2'(f)) begin
        index[stage_tag1] <= stage_index1;
        center[stage_tag1] <= stage_center1;
        last[stage_tag1] <= 1'b0;
      end
      if (close_valid && close_feed == 2'(f)) begin
        last[close_tag] <= close_last;
      end
      for (int s = 0; s < 2; s++) begin
        if (returned[s] && return_feed[s] == 2'(f)) begin
          coords[return_tag[s]] <= return_coords[s];
        end
      end
    end
  end

endmodule
