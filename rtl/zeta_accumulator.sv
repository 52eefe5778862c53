// Sums the lanes' zeta products of each neighbor and writes the atom's zeta values into zeta bank 0.
module zeta_accumulator
  import tersoff_pkg::*;
  import lane_count_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 tick,

  // LANE PRODUCTS
  input  logic [LANES-1:0]           lane_valid,
  input  logic [LANES-1:0][J_W-1:0]  lane_node,
  input  logic [LANES-1:0][ACC_W-1:0] lane_value,

  // ATOMS
  input  logic                       block_end,         // in the first cycle of a zeta block's last period
  output logic [SLOT_W-1:0]          move_slot,
  input  logic [J_W-1:0]             move_count,

  // ZETA BANK 0
  input  logic                       bank_busy,         // the bond-order unit reads bank 0 in this cycle
  output logic                       zeta_write,
  output logic [SLOT_W-1:0]          zeta_slot,
  output logic [J_W-1:0]             zeta_j,
  output logic [VALUE_W-1:0]         zeta_value,
  output logic                       atom_done
);

  // The last product of an atom reaches the sums 21 cycles after its last period starts and the
  // first product of the next atom 22 cycles after, so the sums move out then.
  localparam int MOVE_DELAY = 22;

  logic [MOVE_DELAY-1:0]   end_line;
  logic                    move;
  logic [SLOT_W:0]         sequence_number;
  logic                    port_valid;
  logic [J_W-1:0]          port_node;
  logic [ACC_W-1:0]        port_value;
  logic                    late_valid;
  logic [J_W-1:0]          late_node;
  logic [ACC_W-1:0]        late_value;
  logic [ACC_W-1:0]        sum [0:MAXN-1];
  logic [VALUE_W-1:0]      zeta_out [0:MAXN-1];
  logic                    writing;
  logic [J_W-1:0]          write_j;
  logic [J_W-1:0]          write_count;
  logic [SLOT_W-1:0]       write_slot;

  // LANE PORT
  // Lane 0 delivers in ticks 1 and 2. Lane 1 runs one tick later and is delayed by one more,
  // into ticks 3 and 0, so one product arrives per cycle.
  if (LANES > 1) begin : g_late_lane
    always_ff @(posedge clk) begin
      late_valid <= lane_valid[1];
      late_node <= lane_node[1];
      late_value <= lane_value[1];
    end
  end else begin : g_one_lane
    assign late_valid = 1'b0;
    assign late_node = '0;
    assign late_value = '0;
  end

  // The merged port is registered, so the tick select stays out of the sums' add.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else if (tick == 2'd1 || tick == 2'd2) begin
      port_valid <= lane_valid[0];
    end else begin
      port_valid <= late_valid;
    end
    if (tick == 2'd1 || tick == 2'd2) begin
      port_node <= lane_node[0];
      port_value <= lane_value[0];
    end else begin
      port_node <= late_node;
      port_value <= late_value;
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

  // SUMS
  // One product arrives per cycle at most, so one adder serves the six sums. A move clears them
  // as the next atom's first product arrives.
  logic [ACC_W-1:0] updated;

  assign updated = (move ? '0 : sum[entry_of(port_node)]) + port_value;

  always_ff @(posedge clk) begin
    for (int n = 0; n < MAXN; n++) begin
      if (!rst_n) begin
        sum[n] <= '0;
      end else if (port_valid && port_node == J_W'(n)) begin
        sum[n] <= updated;
      end else if (move) begin
        sum[n] <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      for (int n = 0; n < MAXN; n++) begin
        zeta_out[n] <= take32(sum[n], SHIFT_ZETA);
      end
    end
  end

  // BANK 0 WRITES
  assign move_slot = sequence_number[SLOT_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_number <= '0;
      writing <= 1'b0;
    end else if (move) begin
      sequence_number <= sequence_number + 1'b1;
      writing <= 1'b1;
    end else if (writing && !bank_busy && write_j == write_count - J_W'(1)) begin
      writing <= 1'b0;
    end
    if (move) begin
      write_j <= '0;
      write_count <= move_count;
      write_slot <= move_slot;
    end else if (writing && !bank_busy) begin
      write_j <= write_j + J_W'(1);
    end
  end

  // A write waits for a cycle in which the bond-order unit does not read the bank.
  assign zeta_write = writing && !bank_busy;
  assign zeta_slot = write_slot;
  assign zeta_j = write_j;
  assign zeta_value = zeta_out[entry_of(write_j)];
  assign atom_done = writing && !bank_busy && write_j == write_count - J_W'(1);

endmodule
