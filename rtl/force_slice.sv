// Tersoff force slice with its pair unit, triplet lanes, bond-order unit and force accumulator behind registered ports.
module force_slice
  import tersoff_pkg::*;
  import lane_count_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_rst_n,
  input  logic                 feed_valid,
  input  logic [FEED_W-1:0]    feed_data,
  output logic                 feed_ready,
  output logic                 partial_valid,
  output logic [PARTIAL_W-1:0] partial_data,
  input  logic                 partial_ready,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  localparam int FIFO_DEPTH = 5;
  localparam int RECORD_W = FEED_LAST_BIT + 1;   // the feed bits below the kind field that are used

  // SCAN
  // Chains are stitched after placement.
  assign scan_out = '0;

  // RESET
  // The reset port goes straight into one flop for each unit, so that its port budget ends at the
  // slice edge. The slice follows the reset one cycle late.
  logic                 port_rst_n;
  logic                 control_rst_n;
  logic                 pair_rst_n;
  logic                 bond_rst_n;
  logic [LANES-1:0]     lane_rst_n;
  logic                 zeta_rst_n;
  logic                 force_rst_n;

  always_ff @(posedge core_clk) begin
    port_rst_n <= core_rst_n;
    control_rst_n <= core_rst_n;
    pair_rst_n <= core_rst_n;
    bond_rst_n <= core_rst_n;
    lane_rst_n <= {LANES{core_rst_n}};
    zeta_rst_n <= core_rst_n;
    force_rst_n <= core_rst_n;
  end

  // FEED PORT
  // Every cycle with feed_valid high carries one record, which goes straight into a flop. The
  // distributor sends only after it has registered feed_ready high, so a record can arrive up to
  // three cycles after each cycle of ready. Ready is high only while the FIFO has room for all
  // such records.
  logic                 in_valid;
  logic [RECORD_W+1:0]  in_record;
  logic                 partial_ready_q;
  logic [RECORD_W+1:0]  fifo [0:FIFO_DEPTH-1];
  logic [FEED_W-1:0]    head;
  logic [2:0]           fifo_count;
  logic [2:0]           fifo_count_next;
  logic [1:0]           ready_history;
  logic                 head_pop;
  logic                 clearing;

  assign fifo_count_next = fifo_count + 3'(in_valid) - 3'(head_pop);

  // The port flops take no reset: feed_valid is low while the distributor is in reset.
  always_ff @(posedge core_clk) begin
    in_valid <= feed_valid;
    in_record <= {feed_data[FEED_KIND_LSB +: FEED_KIND_W], feed_data[RECORD_W-1:0]};
    partial_ready_q <= partial_ready;
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      feed_ready <= 1'b0;
      ready_history <= '0;
    end else begin
      ready_history <= {ready_history[0], feed_ready};
      feed_ready <= !clearing
                    && (fifo_count_next + 3'(feed_ready) + 3'(ready_history[0]) + 3'(ready_history[1])
                        < 3'(FIFO_DEPTH));
    end
  end

  always_ff @(posedge core_clk) begin
    if (!port_rst_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
    end
    if (head_pop) begin
      for (int f = 0; f < FIFO_DEPTH - 1; f++) begin
        fifo[f] <= fifo[f+1];
      end
    end
    if (in_valid) begin
      fifo[head_pop ? fifo_count - 3'd1 : fifo_count] <= in_record;
    end
  end

  assign head = {fifo[0][RECORD_W +: FEED_KIND_W], {(FEED_KIND_LSB-RECORD_W){1'b0}}, fifo[0][RECORD_W-1:0]};

  // CONTROL
  logic [1:0]                   tick;
  logic [1:0]                   tick_next;
  logic                         center_load;
  logic                         neighbor_load;
  logic [SLOT_W-1:0]            free_slot;
  logic                         slot_taken;
  logic [INDEX_W-1:0]           slot_center;
  logic                         atom_resolved;
  logic                         overflow;
  logic                         pair_result_valid;
  logic [SLOT_W-1:0]            pair_result_slot;
  logic [J_W-1:0]               pair_result_j;
  logic [PV_W-1:0]              pair_result_word;
  logic [WIDE_W-1:0]            pair_av;
  logic [WIDE_W-1:0]            pair_rsr;
  logic [WIDE_W-1:0]            pair_asr;
  logic                         paired;
  logic [SLOT_W-1:0]            paired_slot;
  logic [J_W-1:0]               paired_count;
  logic                         write_ahead;
  logic                         pair_table_read;
  logic [ENTRY_W-1:0]           pair_table_address;
  logic [TABLE_DATA_W-1:0]      t0_rdata;
  logic [TABLE_DATA_W-1:0]      t1_rdata;
  logic                         table_write;
  logic [1:0]                   table_select;
  logic                         angle_write;
  logic [CUTOFF_W-1:0]          cutoff;
  logic                         bond_start;
  logic [SLOT_W-1:0]            bond_slot;
  logic [J_W-1:0]               bond_count;
  logic                         bond_issue_enable;
  logic                         bond_busy;
  logic                         bond_done;
  logic                         transfer;
  logic                         transfer_buffer;
  logic                         bond_next_valid;
  logic                         bond_next_buffer;
  logic [J_W-1:0]               bond_next_j;
  logic [WIDE_W-1:0]            bond_kappa;
  logic [WIDE_W-1:0]            bond_rho;
  logic                         zeta_block_end;
  logic [SLOT_W-1:0]            zeta_move_slot;
  logic [J_W-1:0]               zeta_move_count;
  logic                         zeta_done;
  logic                         zeta_write;
  logic                         bank0_read;
  logic [SLOT_W-1:0]            zeta_slot;
  logic [J_W-1:0]               zeta_j;
  logic [VALUE_W-1:0]           zeta_value;
  logic                         force_block_end;
  logic [SLOT_W-1:0]            force_move_slot;
  logic [J_W-1:0]               force_move_count;
  logic [INDEX_W-1:0]           force_move_center;
  logic [SLOT_W-1:0]            fetch_slot;
  logic [J_W-1:0]               fetch_count;
  logic [SLOT_W:0]              fetch_limit;
  logic                         atom_drained;
  logic                         drain_start;
  logic [COUNT_W-1:0]           drain_count;
  logic                         drain_busy;
  logic                         frame_error;
  logic                         accumulator_idle;
  logic [2:0][1:0]              store_request;
  logic [2:0][1:0][SLOT_W+J_W-2:0] store_address;
  logic [2:0][1:0]              store_grant;
  logic [1:0][PV_W-1:0]         store_rdata;
  logic [1:0]                   set_zeta_write;
  logic [1:0]                   set_force_write;
  logic [1:0]                   set_copy_buffer;
  logic [2*J_W-1:0]             set_copy_entry;
  logic                         zeta_read_buffer;
  logic [J_W-1:0]               zeta_read_j;
  logic [J_W-1:0]               zeta_read_k;
  logic                         force_read_buffer;
  logic [J_W-1:0]               force_read_j;
  logic [J_W-1:0]               force_read_k;
  logic [ZE_W-1:0]              zeta_entry_j;
  logic [ZE_W-1:0]              zeta_entry_k;
  logic [FE_W-1:0]              force_entry_j;
  logic [FE_W-1:0]              force_entry_k;
  logic [LANES-1:0]             force_valid;
  logic [LANES-1:0]             force_real;
  logic [LANES-1:0]             force_radial;
  logic [LANES-1:0][J_W-1:0]    force_j;
  logic [LANES-1:0][J_W-1:0]    force_k;
  logic [LANES-1:0]             zeta_valid;
  logic [LANES-1:0][J_W-1:0]    zeta_j_item;
  logic [LANES-1:0][J_W-1:0]    zeta_k_item;
  logic [LANES-1:0][4:0]        angle_index;
  logic [4:0]                   angle_entry;
  logic [VALUE_W-1:0]           angle_value;
  logic signed [VEC_W-1:0]      angle_slope;
  logic [LANES-1:0]             lane_force_valid;
  logic [LANES-1:0][J_W-1:0]    lane_force_node;
  logic [LANES-1:0][3*ACC_W-1:0] lane_force_vector;
  logic [LANES-1:0]             lane_zeta_valid;
  logic [LANES-1:0][J_W-1:0]    lane_zeta_node;
  logic [LANES-1:0][ACC_W-1:0]  lane_zeta_value;

  slice_control u_control (
    .clk                 (core_clk),
    .rst_n               (control_rst_n),
    .tick                (tick),
    .tick_next           (tick_next),
    .head_valid          (fifo_count != '0),
    .head_record         (head),
    .head_pop            (head_pop),
    .center_load         (center_load),
    .neighbor_load       (neighbor_load),
    .free_slot           (free_slot),
    .slot_taken          (slot_taken),
    .slot_center         (slot_center),
    .atom_resolved       (atom_resolved),
    .overflow            (overflow),
    .paired              (paired),
    .paired_slot         (paired_slot),
    .paired_count        (paired_count),
    .table_write         (table_write),
    .table_select        (table_select),
    .angle_write         (angle_write),
    .cutoff              (cutoff),
    .bond_start          (bond_start),
    .bond_slot           (bond_slot),
    .bond_count          (bond_count),
    .bond_issue_enable   (bond_issue_enable),
    .bond_busy           (bond_busy),
    .bond_done           (bond_done),
    .transfer            (transfer),
    .transfer_buffer     (transfer_buffer),
    .zeta_block_end      (zeta_block_end),
    .zeta_move_slot      (zeta_move_slot),
    .zeta_move_count     (zeta_move_count),
    .zeta_done           (zeta_done),
    .force_block_end     (force_block_end),
    .force_move_slot     (force_move_slot),
    .force_move_count    (force_move_count),
    .force_move_center   (force_move_center),
    .fetch_slot          (fetch_slot),
    .fetch_count         (fetch_count),
    .fetch_limit         (fetch_limit),
    .atom_drained        (atom_drained),
    .drain_start         (drain_start),
    .drain_count         (drain_count),
    .drain_busy          (drain_busy),
    .clearing            (clearing),
    .frame_error         (frame_error),
    .force_copy_request  (store_request[1]),
    .force_copy_address  (store_address[1]),
    .force_copy_grant    (store_grant[1]),
    .zeta_copy_request   (store_request[2]),
    .zeta_copy_address   (store_address[2]),
    .zeta_copy_grant     (store_grant[2]),
    .set_zeta_write      (set_zeta_write),
    .set_force_write     (set_force_write),
    .set_copy_buffer     (set_copy_buffer),
    .set_copy_entry      (set_copy_entry),
    .zeta_read_buffer    (zeta_read_buffer),
    .zeta_read_j         (zeta_read_j),
    .zeta_read_k         (zeta_read_k),
    .force_read_buffer   (force_read_buffer),
    .force_read_j        (force_read_j),
    .force_read_k        (force_read_k),
    .force_valid         (force_valid),
    .force_real          (force_real),
    .force_radial        (force_radial),
    .force_j             (force_j),
    .force_k             (force_k),
    .zeta_valid          (zeta_valid),
    .zeta_j              (zeta_j_item),
    .zeta_k              (zeta_k_item)
  );

  // PAIR UNIT
  pair_unit u_pair (
    .clk                 (core_clk),
    .rst_n               (pair_rst_n),
    .scan_en             (scan_en),
    .phase               (tick[0]),
    .phase_next          (tick_next[0]),
    .cutoff              (cutoff),
    .center_load         (center_load),
    .center_position     (head[0 +: 3*COORD_W]),
    .center_index        (head[FEED_INDEX_LSB +: INDEX_W]),
    .neighbor_load       (neighbor_load),
    .neighbor_position   (head[0 +: 3*COORD_W]),
    .neighbor_index      (head[FEED_INDEX_LSB +: INDEX_W]),
    .neighbor_last       (head[FEED_LAST_BIT]),
    .table_read          (pair_table_read),
    .table_address       (pair_table_address),
    .t0_rdata            (t0_rdata),
    .t1_rdata            (t1_rdata),
    .free_slot           (free_slot),
    .slot_taken          (slot_taken),
    .slot_center         (slot_center),
    .atom_resolved       (atom_resolved),
    .overflow            (overflow),
    .result_valid        (pair_result_valid),
    .result_slot         (pair_result_slot),
    .result_j            (pair_result_j),
    .result_word         (pair_result_word),
    .result_av           (pair_av),
    .result_rsr          (pair_rsr),
    .result_asr          (pair_asr),
    .atom_done           (paired),
    .atom_slot           (paired_slot),
    .atom_count          (paired_count),
    .write_ahead         (write_ahead)
  );

  // BOND-ORDER UNIT
  // The bond-order unit issues in odd cycles, so its reads of zeta banks 1 to 3 never meet the
  // pair unit's writes, which fall in even cycles.
  bond_order_unit u_bond (
    .clk                 (core_clk),
    .rst_n               (bond_rst_n),
    .scan_en             (scan_en),
    .phase               (!tick[0]),
    .phase_next          (!tick_next[0]),
    .table_write         (table_write),
    .table_select        (table_select),
    .table_entry         (head[FEED_ENTRY_LSB +: ENTRY_W]),
    .table_data          (head[FEED_DATA_LSB +: TABLE_DATA_W]),
    .pair_table_read     (pair_table_read),
    .pair_table_address  (pair_table_address),
    .t0_rdata            (t0_rdata),
    .t1_rdata            (t1_rdata),
    .pair_write          (pair_result_valid),
    .pair_slot           (pair_result_slot),
    .pair_j              (pair_result_j),
    .pair_av             (pair_av),
    .pair_rsr            (pair_rsr),
    .pair_asr            (pair_asr),
    .pair_write_ahead    (write_ahead),
    .zeta_write          (zeta_write),
    .bank0_read          (bank0_read),
    .zeta_slot           (zeta_slot),
    .zeta_j              (zeta_j),
    .zeta_value          (zeta_value),
    .start               (bond_start),
    .start_slot          (bond_slot),
    .start_count         (bond_count),
    .issue_enable        (bond_issue_enable),
    .busy                (bond_busy),
    .next_result_valid   (bond_next_valid),
    .next_result_buffer  (bond_next_buffer),
    .next_result_j       (bond_next_j),
    .result_kappa        (bond_kappa),
    .result_rho          (bond_rho),
    .atom_done           (bond_done)
  );

  // PAIR VECTORS AND REGISTER SETS
  pair_vector_store u_store (
    .clk                 (core_clk),
    .write               (pair_result_valid),
    .write_slot          (pair_result_slot),
    .write_j             (pair_result_j),
    .write_word          (pair_result_word),
    .request             (store_request),
    .request_address     (store_address),
    .grant               (store_grant),
    .rdata               (store_rdata)
  );

  register_sets u_sets (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .zeta_write          (set_zeta_write),
    .force_write         (set_force_write),
    .copy_buffer         (set_copy_buffer),
    .copy_entry          (set_copy_entry),
    .copy_word           ({store_rdata[1], store_rdata[0]}),
    .transfer            (transfer),
    .transfer_buffer     (transfer_buffer),
    .bond_write          (bond_next_valid),
    .bond_buffer         (bond_next_buffer),
    .bond_entry          (bond_next_j),
    .bond_kappa          (bond_kappa),
    .bond_rho            (bond_rho),
    .zeta_read_buffer    (zeta_read_buffer),
    .zeta_read_j         (zeta_read_j),
    .zeta_read_k         (zeta_read_k),
    .zeta_entry_j        (zeta_entry_j),
    .zeta_entry_k        (zeta_entry_k),
    .force_read_buffer   (force_read_buffer),
    .force_read_j        (force_read_j),
    .force_read_k        (force_read_k),
    .force_entry_j       (force_entry_j),
    .force_entry_k       (force_entry_k)
  );

  // ANGULAR TABLE
  // Lane 0 looks up in odd ticks and lane 1, one tick later, in even ticks.
  assign angle_entry = (LANES > 1 && !tick[0]) ? angle_index[LANES-1] : angle_index[0];

  angular_table u_angular (
    .clk                 (core_clk),
    .scan_en             (scan_en),
    .write               (angle_write),
    .write_entry         (head[FEED_ENTRY_LSB +: 5]),
    .write_data          (head[FEED_DATA_LSB +: TABLE_DATA_W]),
    .read_entry          (angle_entry),
    .read_value          (angle_value),
    .read_slope          (angle_slope)
  );

  // TRIPLET LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    triplet_lane u_lane (
      .clk               (core_clk),
      .rst_n             (lane_rst_n[l]),
      .scan_en           (scan_en),
      .lane_tick         (tick - 2'(l)),
      .lane_tick_next    (tick_next - 2'(l)),
      .force_valid       (force_valid[l]),
      .force_real        (force_real[l]),
      .force_radial      (force_radial[l]),
      .force_j           (force_j[l]),
      .force_k           (force_k[l]),
      .force_entry_j     (force_entry_j),
      .force_entry_k     (force_entry_k),
      .zeta_valid        (zeta_valid[l]),
      .zeta_j            (zeta_j_item[l]),
      .zeta_k            (zeta_k_item[l]),
      .zeta_entry_j      (zeta_entry_j),
      .zeta_entry_k      (zeta_entry_k),
      .angle_index       (angle_index[l]),
      .angle_value       (angle_value),
      .angle_slope       (angle_slope),
      .force_out_valid   (lane_force_valid[l]),
      .force_out_node    (lane_force_node[l]),
      .force_out_vector  (lane_force_vector[l]),
      .zeta_out_valid    (lane_zeta_valid[l]),
      .zeta_out_node     (lane_zeta_node[l]),
      .zeta_out_value    (lane_zeta_value[l])
    );
  end

  // ACCUMULATORS
  zeta_accumulator u_zeta (
    .clk                 (core_clk),
    .rst_n               (zeta_rst_n),
    .tick                (tick),
    .lane_valid          (lane_zeta_valid),
    .lane_node           (lane_zeta_node),
    .lane_value          (lane_zeta_value),
    .block_end           (zeta_block_end),
    .move_slot           (zeta_move_slot),
    .move_count          (zeta_move_count),
    .bank_busy           (bank0_read),
    .zeta_write          (zeta_write),
    .zeta_slot           (zeta_slot),
    .zeta_j              (zeta_j),
    .zeta_value          (zeta_value),
    .atom_done           (zeta_done)
  );

  force_accumulator u_force (
    .clk                 (core_clk),
    .rst_n               (force_rst_n),
    .scan_en             (scan_en),
    .tick                (tick),
    .lane_valid          (lane_force_valid),
    .lane_node           (lane_force_node),
    .lane_vector         (lane_force_vector),
    .block_end           (force_block_end),
    .move_slot           (force_move_slot),
    .move_count          (force_move_count),
    .move_center         (force_move_center),
    .fetch_slot          (fetch_slot),
    .fetch_count         (fetch_count),
    .fetch_limit         (fetch_limit),
    .atom_drained        (atom_drained),
    .idle                (accumulator_idle),
    .index_request       (store_request[0]),
    .index_address       (store_address[0]),
    .index_grant         (store_grant[0]),
    .index_rdata         (store_rdata),
    .drain_start         (drain_start),
    .drain_count         (drain_count),
    .frame_error         (frame_error),
    .drain_busy          (drain_busy),
    .clearing            (clearing),
    .partial_valid       (partial_valid),
    .partial_data        (partial_data),
    .partial_ready       (partial_ready_q)
  );

endmodule
