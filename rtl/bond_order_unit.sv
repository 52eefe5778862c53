// Bond order, kappa and rho of every kept pair from its zeta, with the four table SRAMs and the four zeta banks.
module bond_order_unit
  import tersoff_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    phase,             // a pair issues only in a cycle with phase 0
  input  logic                    phase_next,

  // TABLE WRITES
  input  logic                    table_write,
  input  logic [1:0]              table_select,
  input  logic [ENTRY_W-1:0]      table_entry,
  input  logic [TABLE_DATA_W-1:0] table_data,

  // T0 AND T1 FOR THE PAIR UNIT
  input  logic                    pair_table_read,
  input  logic [ENTRY_W-1:0]      pair_table_address,
  output logic [TABLE_DATA_W-1:0] t0_rdata,
  output logic [TABLE_DATA_W-1:0] t1_rdata,

  // ZETA BANK WRITES
  input  logic                    pair_write,        // av, rsr and asr into banks 1 to 3
  input  logic [SLOT_W-1:0]       pair_slot,
  input  logic [J_W-1:0]          pair_j,
  input  logic [WIDE_W-1:0]       pair_av,
  input  logic [WIDE_W-1:0]       pair_rsr,
  input  logic [WIDE_W-1:0]       pair_asr,
  input  logic                    pair_write_ahead,  // banks 1 to 3 are written twelve cycles from now
  input  logic                    zeta_write,        // zeta into bank 0
  output logic                    bank0_read,        // bank 0 is read in this cycle, so a zeta write waits
  input  logic [SLOT_W-1:0]       zeta_slot,
  input  logic [J_W-1:0]          zeta_j,
  input  logic [VALUE_W-1:0]      zeta_value,

  // ATOMS
  input  logic                    start,
  input  logic [SLOT_W-1:0]       start_slot,
  input  logic [J_W-1:0]          start_count,
  input  logic                    issue_enable,      // the atom's force register buffer is free in time
  output logic                    busy,

  // RESULTS INTO THE FORCE REGISTER SET
  output logic                    next_result_valid, // a result in the next cycle
  output logic                    next_result_buffer,
  output logic [J_W-1:0]          next_result_j,
  output logic [WIDE_W-1:0]       result_kappa,
  output logic [WIDE_W-1:0]       result_rho,
  output logic                    atom_done
);

  // A pair issued at cycle x reads zeta at x, T2 at x+2, T3 at x+8 and banks 1 to 3 at x+12,
  // and its kappa and rho are written at x+18.

  typedef struct packed {
    logic                    valid;
    logic                    last;
    logic [SLOT_W-1:0]       slot;
    logic [J_W-1:0]          j;
    logic [6:0]              zi;
    logic [15:0]             zf;
    logic [VALUE_W-1:0]      t2_value;
    logic signed [VEC_W-1:0] t2_slope;
    logic [6:0]              ti3;
    logic [15:0]             tf3;
    logic [VALUE_W-1:0]      t3_value;
    logic signed [WIDE_W-1:0] t3_slope;
    logic signed [WIDE_W-1:0] av;
    logic signed [WIDE_W-1:0] rsr;
    logic signed [WIDE_W-1:0] rho;
  } bond_stage_t;

  logic stage_clk;
  logic stage_enable;
  bond_stage_t stage [1:9];
  bond_stage_t stage_next [1:9];

  logic                    active;
  logic [SLOT_W-1:0]       active_slot;
  logic [J_W-1:0]          active_count;
  logic [J_W-1:0]          next_j;
  logic                    issue;
  logic                    issue_valid;
  logic                    issue_last;
  logic [SLOT_W-1:0]       issue_slot;
  logic [J_W-1:0]          issue_j;

  logic [3:0]              table_ce;
  logic [3:0][ENTRY_W-1:0] table_address;
  logic [3:0][TABLE_DATA_W-1:0] table_rdata;
  logic [3:0]              bank_ce;
  logic [3:0]              bank_we;
  logic [3:0][7:0]         bank_address;
  logic [3:0][VALUE_W-1:0] bank_wdata;
  logic [3:0][VALUE_W-1:0] bank_rdata;

  logic signed [47:0]      p_a;
  logic signed [47:0]      p_b;
  logic signed [47:0]      p_c;
  logic signed [VEC_W-1:0] b_now;
  logic signed [VEC_W-1:0] bp_now;
  logic                    result_valid;

  function automatic logic [17:0] clamp18(input logic signed [31:0] x);
    if (x < 0) begin
      return '0;
    end else if (x > 32'sd262143) begin
      return 18'h3ffff;
    end
    return x[17:0];
  endfunction

  function automatic logic signed [VEC_W-1:0] sat18(input logic signed [WIDE_W-1:0] x);
    return take18(48'(x), 0);
  endfunction

  // TABLE SRAMS
  assign table_ce[0] = (table_write && table_select == 2'd0) || pair_table_read;
  assign table_ce[1] = (table_write && table_select == 2'd1) || pair_table_read;
  assign table_ce[2] = (table_write && table_select == 2'd2) || (stage[1].valid && !phase);
  assign table_ce[3] = (table_write && table_select == 2'd3) || (stage[4].valid && !phase);
  assign table_address[0] = table_write ? table_entry : pair_table_address;
  assign table_address[1] = table_write ? table_entry : pair_table_address;
  assign table_address[2] = table_write ? table_entry : stage[1].zi;
  assign table_address[3] = table_write ? table_entry : stage[4].ti3;

  for (genvar t = 0; t < 4; t++) begin : g_table
    sram_128x64 u_table (
      .clk   (clk),
      .ce    (table_ce[t]),
      .we    (table_write && table_select == 2'(t)),
      .addr  (table_address[t]),
      .wdata (table_data),
      .rdata (table_rdata[t])
    );
  end

  assign t0_rdata = table_rdata[0];
  assign t1_rdata = table_rdata[1];

  // ZETA BANKS
  // Bank 0 serves an issue first and a zeta write in the other cycles. Banks 1 to 3 are read twelve
  // cycles after the issue, which waits while a pair write is due then.
  assign bank0_read = issue;
  assign bank_ce[0] = zeta_write || issue;
  assign bank_we[0] = zeta_write && !issue;
  assign bank_address[0] = issue ? {1'b0, active_slot, next_j} : {1'b0, zeta_slot, zeta_j};
  assign bank_wdata[0] = zeta_value;

  for (genvar k = 1; k < 4; k++) begin : g_bank_port
    assign bank_ce[k] = pair_write || (stage[6].valid && !phase);
    assign bank_we[k] = pair_write;
    assign bank_address[k] = pair_write ? {1'b0, pair_slot, pair_j} : {1'b0, stage[6].slot, stage[6].j};
  end

  assign bank_wdata[1] = VALUE_W'($signed(pair_av));
  assign bank_wdata[2] = VALUE_W'($signed(pair_rsr));
  assign bank_wdata[3] = VALUE_W'($signed(pair_asr));

  for (genvar k = 0; k < 4; k++) begin : g_bank
    sram_256x32 u_bank (
      .clk   (clk),
      .ce    (bank_ce[k]),
      .we    (bank_we[k]),
      .addr  (bank_address[k]),
      .wdata (bank_wdata[k]),
      .rdata (bank_rdata[k])
    );
  end

  // ISSUE
  assign busy = active;
  assign issue = active && !phase && !pair_write_ahead && issue_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (issue && next_j == active_count - J_W'(1)) begin
      active <= 1'b0;
    end
    if (start) begin
      active_slot <= start_slot;
      active_count <= start_count;
      next_j <= '0;
    end else if (issue) begin
      next_j <= next_j + J_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue;
    end
    issue_last <= (next_j == active_count - J_W'(1));
    issue_slot <= active_slot;
    issue_j <= next_j;
  end

  // SLOW STAGES
  // Pairs issue in cycles with phase 0 only, so each stage holds one for two cycles. The gate is
  // also open from the second cycle of a reset to the first after it, so that the reset takes effect.
  always_ff @(posedge clk) begin
    stage_enable <= phase_next || !rst_n;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_comb begin
    logic [17:0] z;
    logic signed [WIDE_W-1:0] t;
    logic [17:0] tc;

    stage_next[1] = '0;
    for (int k = 2; k <= 9; k++) begin
      stage_next[k] = stage[k-1];
    end

    z = clamp18($signed(bank_rdata[0]));
    stage_next[1].valid = issue_valid;
    stage_next[1].last = issue_last;
    stage_next[1].slot = issue_slot;
    stage_next[1].j = issue_j;
    stage_next[1].zi = z[17:11];
    stage_next[1].zf = {z[10:0], 5'b0};

    stage_next[2].t2_value = table_rdata[2][ENTRY_VALUE_LSB +: VALUE_W];
    stage_next[2].t2_slope = sat18($signed(table_rdata[2][0 +: WIDE_W]));

    t = take25(p_a, SHIFT_TABLE);
    tc = clamp18(32'(t));
    stage_next[4].ti3 = tc[17:11];
    stage_next[4].tf3 = {tc[10:0], 5'b0};

    stage_next[5].t3_value = table_rdata[3][ENTRY_VALUE_LSB +: VALUE_W];
    stage_next[5].t3_slope = $signed(table_rdata[3][0 +: WIDE_W]);

    stage_next[7].av = $signed(bank_rdata[1][0 +: WIDE_W]);
    stage_next[7].rsr = $signed(bank_rdata[2][0 +: WIDE_W]);

    stage_next[9].rho = take25(p_c, SHIFT_RHO);
  end

  always_ff @(posedge stage_clk) begin
    for (int k = 1; k <= 9; k++) begin
      stage[k] <= stage_next[k];
      if (!rst_n) begin
        stage[k].valid <= 1'b0;
      end
    end
  end

  // T2 INTERPOLATION, THEN BP
  dsp_mac #(.A_WIDTH(WIDE_W)) u_t2 (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? $signed(table_rdata[2][0 +: WIDE_W]) : stage[5].t3_slope),
    .b            (phase ? {2'b00, stage[1].zf} : stage[5].t2_slope),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (phase ? '0 : {stage[3].t2_value, 16'h0000}),
    .p            (p_a)
  );

  assign bp_now = take18(p_a, SHIFT_BP);

  // T3 INTERPOLATION, THEN KAPPA
  dsp_mac #(.A_WIDTH(WIDE_W)) u_t3 (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? $signed(table_rdata[3][0 +: WIDE_W]) : stage[7].av),
    .b            (phase ? {2'b00, stage[4].tf3} : bp_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (phase ? '0 : {stage[6].t3_value, 16'h0000}),
    .p            (p_b)
  );

  assign b_now = take18(p_b, SHIFT_TABLE);

  // RHO
  dsp_mac #(.A_WIDTH(WIDE_W)) u_rho (
    .clk          (clk),
    .d            ('0),
    .a            ($signed(bank_rdata[3][0 +: WIDE_W])),
    .b            (b_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (48'($signed(stage[8].rsr)) <<< 16),
    .p            (p_c)
  );

  // RESULTS
  // Stage 8 moves on at the end of a cycle with phase 1, and its pair is written in the next.
  assign result_valid = stage[9].valid && !phase;
  assign next_result_valid = rst_n && phase && stage[8].valid;
  assign next_result_buffer = stage[8].slot[0];
  assign next_result_j = stage[8].j;
  assign result_kappa = take25(p_b, SHIFT_KAPPA);
  assign result_rho = stage[9].rho;
  assign atom_done = result_valid && stage[9].last;

endmodule
