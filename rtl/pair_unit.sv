// Displacement, squared distance, cutoff test and pair vector of every center-neighbor pair.
module pair_unit
  import tersoff_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   phase,              // a pair enters only in a cycle with phase 0
  input  logic                   phase_next,
  input  logic [CUTOFF_W-1:0]    cutoff,

  // CENTER AND NEIGHBOR ENTRY
  input  logic                   center_load,
  input  logic [3*COORD_W-1:0]   center_position,
  input  logic [INDEX_W-1:0]     center_index,
  input  logic                   neighbor_load,
  input  logic [3*COORD_W-1:0]   neighbor_position,
  input  logic [INDEX_W-1:0]     neighbor_index,
  input  logic                   neighbor_last,

  // T0 AND T1 READS
  output logic                   table_read,
  output logic [ENTRY_W-1:0]     table_address,
  input  logic [TABLE_DATA_W-1:0] t0_rdata,
  input  logic [TABLE_DATA_W-1:0] t1_rdata,

  // SLOTS
  input  logic [SLOT_W-1:0]      free_slot,
  output logic                   slot_taken,         // first kept pair of an atom
  output logic [INDEX_W-1:0]     slot_center,
  output logic                   atom_resolved,      // last pair of an atom passed the cutoff test
  output logic                   overflow,           // kept pair beyond MAXN

  // RESULTS
  output logic                   result_valid,
  output logic [SLOT_W-1:0]      result_slot,
  output logic [J_W-1:0]         result_j,
  output logic [PV_W-1:0]        result_word,
  output logic [WIDE_W-1:0]      result_av,
  output logic [WIDE_W-1:0]      result_rsr,
  output logic [WIDE_W-1:0]      result_asr,
  output logic                   atom_done,
  output logic [SLOT_W-1:0]      atom_slot,
  output logic [J_W-1:0]         atom_count,
  output logic                   write_ahead         // a result is written twelve cycles from now
);

  localparam int DN = 20;             // displacement bits of a pair that is not distant

  typedef struct packed {
    logic                    valid;
    logic                    first;
    logic                    last;
    logic                    distant;
    logic                    kept;
    logic [INDEX_W-1:0]      index;
    logic [INDEX_W-1:0]      center;
    logic [J_W-1:0]          j;
    logic [J_W-1:0]          count;
    logic [SLOT_W-1:0]       slot;
    logic signed [DN-1:0]    dx;
    logic signed [DN-1:0]    dy;
    logic signed [DN-1:0]    dz;
    logic [5:0]              ti;
    logic [15:0]             tf;
    logic signed [24:0]      sa;
    logic [VALUE_W-1:0]      c_value;
    logic [VALUE_W-1:0]      u_value;
    logic [VALUE_W-1:0]      at_value;
    logic signed [24:0]      c_slope;
    logic signed [24:0]      rt_slope;
    logic signed [24:0]      at_slope;
    logic signed [VEC_W-1:0] fc;
    logic signed [VEC_W-1:0] u;
    logic signed [24:0]      av;
    logic signed [VEC_W-1:0] ex;
    logic signed [VEC_W-1:0] ey;
    logic signed [VEC_W-1:0] ez;
  } pair_stage_t;

  logic                  stage_clk;
  logic                  stage_enable;
  pair_stage_t           stage [1:11];
  pair_stage_t           stage_next [1:11];

  logic signed [COORD_W-1:0] center_x;
  logic signed [COORD_W-1:0] center_y;
  logic signed [COORD_W-1:0] center_z;
  logic [INDEX_W-1:0]    center_held;
  logic                  first_pending;

  logic                  entry_valid;
  logic                  entry_first;
  logic                  entry_last;
  logic [INDEX_W-1:0]    entry_index;
  logic [INDEX_W-1:0]    entry_center;
  logic signed [D_W-1:0] entry_dx;
  logic signed [D_W-1:0] entry_dy;
  logic signed [D_W-1:0] entry_dz;
  logic                  entry_distant;

  logic [J_W-1:0]        kept_count;
  logic [SLOT_W-1:0]     atom_slot_held;
  logic [J_W-1:0]        count_base;
  logic                  keep;

  logic [VALUE_W-1:0]    u_value_held;
  logic [VALUE_W-1:0]    at_value_held;
  logic signed [24:0]    at_slope_held;
  logic signed [VEC_W-1:0] u_now;
  logic signed [VEC_W-1:0] u_held;
  logic signed [24:0]    av_held;
  logic signed [VEC_W-1:0] ex_held;
  logic signed [VEC_W-1:0] r_now;
  logic signed [VEC_W-1:0] r_held;
  logic signed [VEC_W-1:0] w1_held;
  logic signed [24:0]    asr_held;
  logic signed [47:0]    s;

  logic signed [47:0]    p_square;
  logic signed [47:0]    p_mixed;
  logic signed [47:0]    p_table;
  logic signed [47:0]    p_ex;
  logic signed [47:0]    p_ez;
  logic signed [47:0]    p_slope;
  logic signed [47:0]    p_asr;

  function automatic logic signed [D_W-1:0] coordinate(input logic [3*COORD_W-1:0] position, input int axis);
    return D_W'($signed(position[axis*COORD_W +: COORD_W]));
  endfunction

  function automatic logic distant_axis(input logic signed [D_W-1:0] d);
    return (d >>> SHIFT_DQ) != D_W'(take18(48'(d), SHIFT_DQ));
  endfunction

  // SLOW STAGES
  // A pair enters every second cycle at most, so each stage holds a pair for two cycles and is
  // clocked only at the end of cycles with phase 1. The gate is also open from the second cycle of a
  // reset to the first after it, so that the reset takes effect.
  always_ff @(posedge clk) begin
    stage_enable <= phase_next || !rst_n;
  end

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // CENTER
  always_ff @(posedge clk) begin
    if (center_load) begin
      center_x <= center_position[0 +: COORD_W];
      center_y <= center_position[COORD_W +: COORD_W];
      center_z <= center_position[2*COORD_W +: COORD_W];
      center_held <= center_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
    end else if (center_load) begin
      first_pending <= 1'b1;
    end else if (neighbor_load) begin
      first_pending <= 1'b0;
    end
  end

  // DISPLACEMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= neighbor_load;
    end
    entry_first <= first_pending;
    entry_last <= neighbor_last;
    entry_index <= neighbor_index;
    entry_center <= center_held;
    entry_dx <= coordinate(neighbor_position, 0) - D_W'(center_x);
    entry_dy <= coordinate(neighbor_position, 1) - D_W'(center_y);
    entry_dz <= coordinate(neighbor_position, 2) - D_W'(center_z);
  end

  assign entry_distant = distant_axis(entry_dx) | distant_axis(entry_dy) | distant_axis(entry_dz);

  // SQUARED DISTANCE
  // dx*dqx and dz*dqz accumulate in one element, dy*dqy adds them in the other.
  dsp_mac #(.A_WIDTH(DN)) u_square (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? D_W'($signed(entry_dx[DN-1:0])) : D_W'(stage[1].dz)),
    .b            (phase ? entry_dx[DN-1:SHIFT_DQ] : stage[1].dz[DN-1:SHIFT_DQ]),
    .pre_subtract (1'b0),
    .accumulate   (!phase),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_square)
  );

  dsp_mac #(.A_WIDTH(WIDE_W)) u_mixed (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? D_W'(stage[1].dy) : D_W'($signed(t1_rdata[ENTRY_SLOPE_W-1:0]))),
    .b            (phase ? stage[1].dy[DN-1:SHIFT_DQ] : {2'b00, stage[5].tf}),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (phase ? {stage[6].at_value, 16'h0000} : p_square),
    .p            (p_mixed)
  );

  assign s = p_mixed;

  // TABLE READS
  assign table_read = stage[4].valid & stage[4].kept;
  assign table_address = {phase, stage[4].ti};

  // INTERPOLATION OF C AND U
  dsp_mac #(.A_WIDTH(WIDE_W)) u_table (
    .clk          (clk),
    .d            ('0),
    .a            (D_W'($signed(t0_rdata[ENTRY_SLOPE_W-1:0]))),
    .b            (phase ? {2'b00, stage[4].tf} : {2'b00, stage[5].tf}),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (phase ? {stage[6].u_value, 16'h0000} : {stage[6].c_value, 16'h0000}),
    .p            (p_table)
  );

  assign u_now = take18(p_table, SHIFT_TABLE);

  // UNIT VECTOR AND DISTANCE
  dsp_mac #(.A_WIDTH(DN), .POST_ADD(1'b0)) u_ex (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? D_W'(stage[7].dy) : D_W'(stage[7].dx)),
    .b            (phase ? u_held : u_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_ex)
  );

  dsp_mac #(.A_WIDTH(23), .POST_ADD(1'b0)) u_ez (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? D_W'(stage[7].dz) : stage[7].sa),
    .b            (phase ? u_held : u_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_ez)
  );

  assign r_now = take18(p_ez, SHIFT_R);

  // SLOPE PRODUCTS
  dsp_mac #(.A_WIDTH(WIDE_W), .POST_ADD(1'b0)) u_slope (
    .clk          (clk),
    .d            ('0),
    .a            (phase ? stage[9].rt_slope : stage[9].c_slope),
    .b            (phase ? r_held : r_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_slope)
  );

  dsp_mac #(.A_WIDTH(WIDE_W), .POST_ADD(1'b0)) u_asr (
    .clk          (clk),
    .d            ('0),
    .a            (stage[9].at_slope),
    .b            (r_now),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_asr)
  );

  // ONE-CYCLE HOLDS
  always_ff @(posedge clk) begin
    u_value_held <= t0_rdata[TABLE_DATA_W-1:ENTRY_VALUE_LSB];
    at_value_held <= t1_rdata[TABLE_DATA_W-1:ENTRY_VALUE_LSB];
    at_slope_held <= $signed(t1_rdata[ENTRY_SLOPE_W-1:0]);
    u_held <= u_now;
    av_held <= take25(p_mixed, SHIFT_TABLE);
    ex_held <= take18(p_ex, SHIFT_E);
    r_held <= r_now;
    w1_held <= take18(p_slope, SHIFT_W1);
    asr_held <= take25(p_asr, SHIFT_RS);
  end

  // KEPT PAIRS AND SLOTS
  // Kept pairs are numbered in arrival order; the first one of an atom takes the next free slot.
  assign count_base = stage[4].first ? '0 : kept_count;
  assign keep = stage[4].valid & stage[4].kept & (count_base < J_W'(MAXN));

  assign slot_taken = phase & keep & (count_base == '0);
  assign slot_center = stage[4].center;
  assign atom_resolved = phase & stage[4].valid & stage[4].last;
  assign overflow = phase & stage[4].valid & stage[4].kept & (count_base == J_W'(MAXN));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_count <= '0;
      atom_slot_held <= '0;
    end else if (phase & stage[4].valid) begin
      kept_count <= count_base + J_W'(keep);
      if (slot_taken) begin
        atom_slot_held <= free_slot;
      end
    end
  end

  // STAGE CONTENTS
  always_comb begin
    stage_next[1] = '0;
    for (int k = 2; k <= 11; k++) begin
      stage_next[k] = stage[k-1];
    end

    stage_next[1].valid = entry_valid;
    stage_next[1].first = entry_first;
    stage_next[1].last = entry_last;
    stage_next[1].distant = entry_distant;
    stage_next[1].index = entry_index;
    stage_next[1].center = entry_center;
    stage_next[1].dx = entry_dx[DN-1:0];
    stage_next[1].dy = entry_dy[DN-1:0];
    stage_next[1].dz = entry_dz[DN-1:0];

    stage_next[4].kept = !stage[3].distant && (s < 48'sh4_0000_0000) && (s[33:18] < cutoff);
    stage_next[4].ti = s[33:28];
    stage_next[4].tf = s[27:12];
    stage_next[4].sa = $signed({3'b000, s[33:12]});

    stage_next[5].kept = keep;
    stage_next[5].j = count_base;
    stage_next[5].count = count_base + J_W'(keep);
    stage_next[5].slot = slot_taken ? free_slot : atom_slot_held;
    stage_next[5].c_value = t0_rdata[TABLE_DATA_W-1:ENTRY_VALUE_LSB];
    stage_next[5].c_slope = $signed(t0_rdata[ENTRY_SLOPE_W-1:0]);
    stage_next[5].rt_slope = $signed(t1_rdata[ENTRY_SLOPE_W-1:0]);

    stage_next[6].u_value = u_value_held;
    stage_next[6].at_value = at_value_held;
    stage_next[6].at_slope = at_slope_held;

    stage_next[7].fc = take18(p_table, SHIFT_TABLE);

    stage_next[8].u = u_held;
    stage_next[8].av = av_held;

    stage_next[10].ex = ex_held;
    stage_next[10].ey = take18(p_ex, SHIFT_E);
    stage_next[10].ez = take18(p_ez, SHIFT_E);
  end

  always_ff @(posedge stage_clk) begin
    for (int k = 1; k <= 11; k++) begin
      stage[k] <= stage_next[k];
      if (!rst_n) begin
        stage[k].valid <= 1'b0;
      end
    end
  end

  // RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      atom_done <= 1'b0;
    end else begin
      result_valid <= phase & stage[11].valid & stage[11].kept;
      atom_done <= phase & stage[11].valid & stage[11].last & (stage[11].count != '0);
    end
    result_slot <= stage[11].slot;
    result_j <= stage[11].j;
    result_word <= {10'b0, stage[11].index, w1_held, stage[11].fc, stage[11].u,
                    stage[11].ez, stage[11].ey, stage[11].ex};
    result_av <= stage[11].av;
    result_rsr <= take25(p_slope, SHIFT_RS);
    result_asr <= asr_held;
    atom_slot <= stage[11].slot;
    atom_count <= stage[11].count;
  end

  assign write_ahead = !phase & stage[6].valid & stage[6].kept;

endmodule
