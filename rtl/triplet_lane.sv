// Zeta and force terms of the triplets of one pair of neighbors, one force and one zeta item every four cycles.
module triplet_lane
  import tersoff_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [1:0]               lane_tick,        // a force item enters at 0, a zeta item at 2
  input  logic [1:0]               lane_tick_next,

  // FORCE ITEM, AT LANE TICK 0
  input  logic                     force_valid,
  input  logic                     force_real,       // a neighbor pair j, k (else radial step alone)
  input  logic                     force_radial,     // adds the radial step of neighbor k
  input  logic [J_W-1:0]           force_j,
  input  logic [J_W-1:0]           force_k,
  input  logic [FE_W-1:0]          force_entry_j,
  input  logic [FE_W-1:0]          force_entry_k,

  // ZETA ITEM, AT LANE TICK 2
  input  logic                     zeta_valid,
  input  logic [J_W-1:0]           zeta_j,
  input  logic [J_W-1:0]           zeta_k,
  input  logic [ZE_W-1:0]          zeta_entry_j,
  input  logic [ZE_W-1:0]          zeta_entry_k,

  // ANGULAR TABLE, READ AT LANE TICKS 1 AND 3
  output logic [4:0]               angle_index,
  input  logic [VALUE_W-1:0]       angle_value,
  input  logic signed [VEC_W-1:0]  angle_slope,

  // CONTRIBUTIONS
  output logic                     force_out_valid,  // to subtract from the neighbor's force
  output logic [J_W-1:0]           force_out_node,
  output logic [3*ACC_W-1:0]       force_out_vector,
  output logic                     zeta_out_valid,   // to add to the neighbor's zeta sum
  output logic [J_W-1:0]           zeta_out_node,
  output logic [ACC_W-1:0]         zeta_out_value
);

  // Relative to a force item entering at t = 0: cosine at 6, angular value at 11, kc at 5 and 6,
  // alpha at 11 and 12, kg at 15 and 16, au at 17 and 18, beta at 19 and 20, t vectors at 18 and 19.
  // The neighbor k's sum (radial step, beta1 e_k, both au_k times t_k) leaves at 24, j's at 25.
  // A zeta item at t = 0 leaves its two products at 15 and 16.

  typedef logic signed [VEC_W-1:0] vec_t;
  typedef logic signed [WIDE_W-1:0] wide_t;
  typedef logic signed [AU_W-1:0] au_t;

  typedef struct packed {
    logic                 valid;
    logic                 real_pair;
    logic                 radial;
    logic [J_W-1:0]       j;
    logic [J_W-1:0]       k;
    logic [3*VEC_W-1:0]   e_j;
    logic [3*VEC_W-1:0]   e_k;
    vec_t                 fc_j;
    vec_t                 fc_k;
    wide_t                kappa_j;
    wide_t                kappa_k;
    vec_t                 u_j;
    vec_t                 u_k;
    vec_t                 w1_j;
    vec_t                 w1_k;
    logic [WIDE_W-1:0]    rho_k;
    vec_t                 cos;
  } force_stage_t;

  typedef struct packed {
    logic                 valid;
    logic [J_W-1:0]       j;
    logic [J_W-1:0]       k;
    logic [2*VEC_W-1:0]   e_j_yz;
    logic [2*VEC_W-1:0]   e_k_yz;
    vec_t                 fc_j;
    vec_t                 fc_k;
  } zeta_stage_t;

  logic force_stage_clk;
  logic zeta_stage_clk;
  logic [3:0] hold_clk;
  logic force_stage_enable;
  logic zeta_stage_enable;
  logic [3:0] hold_enable;

  force_stage_t force_entry;
  force_stage_t force_stage [0:6];
  zeta_stage_t  zeta_entry;
  zeta_stage_t  zeta_stage [0:3];

  logic signed [47:0] p_cos_a;
  logic signed [47:0] p_cos_b;
  logic signed [47:0] p_zk;
  logic signed [47:0] p_m1;
  logic signed [47:0] p_m2;
  logic signed [47:0] p_k [0:2];
  logic signed [47:0] p_j [0:2];

  vec_t cos_now;
  logic [16:0] angle_position;
  logic [4:0] angle_index_held;
  logic [15:0] angle_fraction_held;
  vec_t cos_force;
  vec_t g_now;
  vec_t g_held;
  wide_t kc1;
  wide_t kc2;
  vec_t gs_held;
  wide_t alpha1;
  wide_t alpha2;
  au_t au_j1;
  au_t au_k1;
  au_t au_j2;
  au_t au_k2;
  wide_t beta1;
  wide_t beta2;
  wide_t kg_now;
  vec_t tj [0:2];
  vec_t tk [0:2];
  logic [VALUE_W-1:0] angle_value_force;
  logic [VALUE_W-1:0] angle_value_zeta;

  function automatic vec_t axis(input logic [3*VEC_W-1:0] vector, input int a);
    return vec_t'(vector[a*VEC_W +: VEC_W]);
  endfunction

  function automatic logic signed [24:0] wide(input vec_t value);
    return 25'(value);
  endfunction

  function automatic logic signed [24:0] wide_au(input au_t value);
    return 25'(value);
  endfunction

  // CLOCK GATES
  // Item stages move once every four cycles, and each hold register is written in one tick of four.
  // The stage gates are also open from the second cycle of a reset to the first after it, so that
  // the reset takes effect.
  always_ff @(posedge clk) begin
    force_stage_enable <= (lane_tick_next == 2'd0) || !rst_n;
    zeta_stage_enable <= (lane_tick_next == 2'd2) || !rst_n;
    for (int h = 0; h < 4; h++) begin
      hold_enable[h] <= (lane_tick_next == 2'(h));
    end
  end

  clock_gate u_force_stage_gate (
    .clk         (clk),
    .enable      (force_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (force_stage_clk)
  );

  clock_gate u_zeta_stage_gate (
    .clk         (clk),
    .enable      (zeta_stage_enable),
    .test_enable (scan_en),
    .gated_clk   (zeta_stage_clk)
  );

  for (genvar h = 0; h < 4; h++) begin : g_hold_gate
    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (hold_enable[h]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[h])
    );
  end

  // ITEM STAGES
  always_comb begin
    force_entry = '0;
    force_entry.valid = force_valid;
    force_entry.real_pair = force_real;
    force_entry.radial = force_radial;
    force_entry.j = force_j;
    force_entry.k = force_k;
    force_entry.e_j = force_entry_j[FE_EX_LSB +: 3*VEC_W];
    force_entry.e_k = force_entry_k[FE_EX_LSB +: 3*VEC_W];
    force_entry.fc_j = vec_t'(force_entry_j[FE_FC_LSB +: VEC_W]);
    force_entry.fc_k = vec_t'(force_entry_k[FE_FC_LSB +: VEC_W]);
    force_entry.kappa_j = wide_t'(force_entry_j[FE_KAPPA_LSB +: WIDE_W]);
    force_entry.kappa_k = wide_t'(force_entry_k[FE_KAPPA_LSB +: WIDE_W]);
    force_entry.u_j = vec_t'(force_entry_j[FE_U_LSB +: VEC_W]);
    force_entry.u_k = vec_t'(force_entry_k[FE_U_LSB +: VEC_W]);
    force_entry.w1_j = vec_t'(force_entry_j[FE_W1_LSB +: VEC_W]);
    force_entry.w1_k = vec_t'(force_entry_k[FE_W1_LSB +: VEC_W]);
    force_entry.rho_k = force_entry_k[FE_RHO_LSB +: WIDE_W];

    zeta_entry = '0;
    zeta_entry.valid = zeta_valid;
    zeta_entry.j = zeta_j;
    zeta_entry.k = zeta_k;
    zeta_entry.e_j_yz = zeta_entry_j[VEC_W +: 2*VEC_W];
    zeta_entry.e_k_yz = zeta_entry_k[VEC_W +: 2*VEC_W];
    zeta_entry.fc_j = vec_t'(zeta_entry_j[ZE_FC_LSB +: VEC_W]);
    zeta_entry.fc_k = vec_t'(zeta_entry_k[ZE_FC_LSB +: VEC_W]);
  end

  always_ff @(posedge force_stage_clk) begin
    force_stage[0] <= force_entry;
    for (int s = 1; s <= 6; s++) begin
      force_stage[s] <= force_stage[s-1];
    end
    force_stage[2].cos <= cos_force;
    if (!rst_n) begin
      for (int s = 0; s <= 6; s++) begin
        force_stage[s].valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge zeta_stage_clk) begin
    zeta_stage[0] <= zeta_entry;
    for (int s = 1; s <= 3; s++) begin
      zeta_stage[s] <= zeta_stage[s-1];
    end
    if (!rst_n) begin
      for (int s = 0; s <= 3; s++) begin
        zeta_stage[s].valid <= 1'b0;
      end
    end
  end

  // COSINE
  // x and y accumulate in the first element, z adds them in the second. Force items use ticks 0 to 2,
  // zeta items ticks 2 to 0.
  dsp_mac #(.A_WIDTH(VEC_W)) u_cos_a (
    .clk          (clk),
    .d            ('0),
    .a            (wide(lane_tick == 2'd0 ? axis(force_entry_j[FE_EX_LSB +: 3*VEC_W], 0) :
                        lane_tick == 2'd1 ? axis(force_stage[0].e_j, 1) :
                        lane_tick == 2'd2 ? axis(zeta_entry_j[FE_EX_LSB +: 3*VEC_W], 0) :
                                            vec_t'(zeta_stage[0].e_j_yz[0 +: VEC_W]))),
    .b            (lane_tick == 2'd0 ? axis(force_entry_k[FE_EX_LSB +: 3*VEC_W], 0) :
                   lane_tick == 2'd1 ? axis(force_stage[0].e_k, 1) :
                   lane_tick == 2'd2 ? axis(zeta_entry_k[FE_EX_LSB +: 3*VEC_W], 0) :
                                       vec_t'(zeta_stage[0].e_k_yz[0 +: VEC_W])),
    .pre_subtract (1'b0),
    .accumulate   (lane_tick[0]),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_cos_a)
  );

  // The second element also interpolates the angular table in the odd ticks.
  dsp_mac #(.A_WIDTH(WIDE_W)) u_cos_b (
    .clk          (clk),
    .d            ('0),
    .a            (lane_tick[0] ? wide(angle_slope) :
                   lane_tick[1] ? wide(axis(force_stage[0].e_j, 2)) :
                                  wide(vec_t'(zeta_stage[0].e_j_yz[VEC_W +: VEC_W]))),
    .b            (lane_tick[0] ? {2'b00, angle_fraction_held} :
                   lane_tick[1] ? axis(force_stage[0].e_k, 2) :
                                  vec_t'(zeta_stage[0].e_k_yz[VEC_W +: VEC_W])),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            (lane_tick[0] ? p_cos_a :
                   lane_tick[1] ? {angle_value_force, 16'h0000} : {angle_value_zeta, 16'h0000}),
    .p            (p_cos_b)
  );

  // ANGULAR INDEX
  // clamp(cos + 65536, 0, 131071) gives index bits [16:12] and fraction bits [11:0].
  assign cos_now = take18(p_cos_b, SHIFT_COS);

  always_comb begin
    logic signed [18:0] shifted;
    shifted = 19'(cos_now) + 19'sd65536;
    if (shifted < 0) begin
      angle_position = '0;
    end else if (shifted > 19'sd131071) begin
      angle_position = 17'h1ffff;
    end else begin
      angle_position = shifted[16:0];
    end
  end

  always_ff @(posedge clk) begin
    angle_index_held <= angle_position[16:12];
    angle_fraction_held <= {angle_position[11:0], 4'b0000};
    g_held <= g_now;
  end

  assign angle_index = angle_index_held;
  assign g_now = take18(p_cos_b, SHIFT_TABLE);

  // ZETA PRODUCTS AND KG
  dsp_mac #(.A_WIDTH(WIDE_W), .POST_ADD(1'b0)) u_zk (
    .clk          (clk),
    .d            ('0),
    .a            (lane_tick == 2'd3 ? force_stage[2].kappa_j :
                   lane_tick == 2'd0 ? force_stage[2].kappa_k :
                   lane_tick == 2'd1 ? wide(zeta_stage[2].fc_k) : wide(zeta_stage[2].fc_j)),
    .b            (lane_tick[0] ? g_now : g_held),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_zk)
  );

  assign kg_now = take25(p_zk, SHIFT_KG);

  // KC AND ALPHA
  dsp_mac #(.A_WIDTH(WIDE_W), .POST_ADD(1'b0)) u_m2 (
    .clk          (clk),
    .d            ('0),
    .a            (lane_tick == 2'd1 ? force_stage[0].kappa_j :
                   lane_tick == 2'd2 ? force_stage[0].kappa_k :
                   lane_tick == 2'd3 ? kc1 : kc2),
    .b            (lane_tick == 2'd1 ? force_stage[0].fc_k :
                   lane_tick == 2'd2 ? force_stage[0].fc_j :
                   lane_tick == 2'd3 ? angle_slope : gs_held),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_m2)
  );

  // AU_K2 AND BETA
  dsp_mac #(.A_WIDTH(WIDE_W), .POST_ADD(1'b0)) u_m1 (
    .clk          (clk),
    .d            ('0),
    .a            (lane_tick == 2'd2 ? alpha2 : kg_now),
    .b            (lane_tick == 2'd2 ? force_stage[3].u_k :
                   lane_tick == 2'd3 ? force_stage[3].w1_k : force_stage[3].w1_j),
    .pre_subtract (1'b0),
    .accumulate   (1'b0),
    .subtract     (1'b0),
    .c            ('0),
    .p            (p_m1)
  );

  assign beta1 = take25(p_m1, SHIFT_BETA);
  assign beta2 = take25(p_m1, SHIFT_BETA);

  // NEIGHBOR K AND NEIGHBOR J SUMS, ONE ELEMENT EACH PER AXIS
  // K: au product at tick 1, then the radial step, beta1 e_k and (au_k1 + au_k2) t_k accumulate.
  // J: t_j and t_k at ticks 2 and 3, then beta2 e_j and (au_j1 + au_j2) t_j accumulate.
  for (genvar a = 0; a < 3; a++) begin : g_axis
    wide_t au_alpha;
    vec_t au_u;

    assign au_alpha = (a == 2) ? alpha2 : alpha1;
    assign au_u = (a == 1) ? force_stage[3].u_k : force_stage[3].u_j;

    dsp_mac #(.A_WIDTH(WIDE_W)) u_k_sum (
      .clk          (clk),
      .d            (lane_tick == 2'd0 && force_stage[4].real_pair ? wide_au(au_k1) : '0),
      .a            (lane_tick == 2'd1 ? au_alpha :
                     lane_tick == 2'd2 ? (force_stage[4].radial ? $signed(force_stage[4].rho_k) : '0) :
                     force_stage[4].real_pair ? (lane_tick == 2'd3 ? beta1 : wide_au(au_k2)) : '0),
      .b            (lane_tick == 2'd1 ? au_u :
                     lane_tick == 2'd0 ? tk[a] : axis(force_stage[4].e_k, a)),
      .pre_subtract (1'b0),
      .accumulate   (lane_tick == 2'd3 || lane_tick == 2'd0),
      .subtract     (1'b0),
      .c            ('0),
      .p            (p_k[a])
    );

    dsp_mac #(.A_WIDTH(WIDE_W)) u_j_sum (
      .clk          (clk),
      .d            (lane_tick == 2'd1 && force_stage[5].real_pair ? wide_au(au_j1) : '0),
      .a            (lane_tick[1] ? wide(force_stage[3].cos) :
                     lane_tick == 2'd0 ? (force_stage[4].real_pair ? beta2 : '0) :
                     (force_stage[5].real_pair ? wide_au(au_j2) : '0)),
      .b            (lane_tick == 2'd2 ? axis(force_stage[3].e_j, a) :
                     lane_tick == 2'd3 ? axis(force_stage[3].e_k, a) :
                     lane_tick == 2'd0 ? axis(force_stage[4].e_j, a) : tj[a]),
      .pre_subtract (1'b0),
      .accumulate   (lane_tick == 2'd1),
      .subtract     (lane_tick[1]),
      .c            (lane_tick == 2'd1 ? {{(ACC_W-VEC_W-16){force_stage[4].e_k[a*VEC_W+VEC_W-1]}},
                                          force_stage[4].e_k[a*VEC_W +: VEC_W], 16'h0000} :
                     lane_tick == 2'd2 ? {{(ACC_W-VEC_W-16){force_stage[4].e_j[a*VEC_W+VEC_W-1]}},
                                          force_stage[4].e_j[a*VEC_W +: VEC_W], 16'h0000} : '0),
      .p            (p_j[a])
    );
  end

  // HOLD REGISTERS
  always_ff @(posedge hold_clk[0]) begin
    alpha2 <= take25(p_m2, SHIFT_ALPHA);
  end

  always_ff @(posedge hold_clk[1]) begin
    kc1 <= take25(p_m2, SHIFT_KC);
    au_j1 <= take24(p_k[0], SHIFT_AU);
    au_k1 <= take24(p_k[1], SHIFT_AU);
    au_j2 <= take24(p_k[2], SHIFT_AU);
    angle_value_zeta <= angle_value;
  end

  always_ff @(posedge hold_clk[2]) begin
    kc2 <= take25(p_m2, SHIFT_KC);
    au_k2 <= take24(p_m1, SHIFT_AU);
    cos_force <= cos_now;
    for (int a = 0; a < 3; a++) begin
      tj[a] <= take18(p_j[a], SHIFT_T);
    end
  end

  always_ff @(posedge hold_clk[3]) begin
    gs_held <= angle_slope;
    alpha1 <= take25(p_m2, SHIFT_ALPHA);
    angle_value_force <= angle_value;
    for (int a = 0; a < 3; a++) begin
      tk[a] <= take18(p_j[a], SHIFT_T);
    end
  end

  // CONTRIBUTIONS
  always_comb begin
    force_out_valid = 1'b0;
    force_out_node = '0;
    force_out_vector = '0;
    if (lane_tick == 2'd0) begin
      force_out_valid = force_stage[5].valid & (force_stage[5].real_pair | force_stage[5].radial);
      force_out_node = force_stage[5].k;
      for (int a = 0; a < 3; a++) begin
        force_out_vector[a*ACC_W +: ACC_W] = p_k[a];
      end
    end else if (lane_tick == 2'd1) begin
      force_out_valid = force_stage[6].valid & force_stage[6].real_pair;
      force_out_node = force_stage[6].j;
      for (int a = 0; a < 3; a++) begin
        force_out_vector[a*ACC_W +: ACC_W] = p_j[a];
      end
    end
  end

  assign zeta_out_valid = zeta_stage[3].valid & (lane_tick == 2'd1 || lane_tick == 2'd2);
  assign zeta_out_node = (lane_tick == 2'd1) ? zeta_stage[3].j : zeta_stage[3].k;
  assign zeta_out_value = p_zk;

endmodule
