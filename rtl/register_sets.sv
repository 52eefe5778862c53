// Double-buffered zeta and force register sets that the lanes read, filled from the pair-vector SRAMs and the bond-order unit.
module register_sets
  import tersoff_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,

  // COPIES FROM THE PAIR-VECTOR SRAMS (PORT N FILLS THE ENTRIES WITH J[0] = N), GIVEN A CYCLE AHEAD
  input  logic [1:0]             zeta_write,
  input  logic [1:0]             force_write,
  input  logic [1:0]             copy_buffer,
  input  logic [2*J_W-1:0]       copy_entry,
  input  logic [2*PV_W-1:0]      copy_word,        // in the cycle after the three above

  // BOND-ORDER RESULTS, STAGED AND THEN MOVED INTO THE FORCE SET IN ONE CYCLE
  input  logic                   transfer,         // moves the staged results in the next cycle
  input  logic                   transfer_buffer,
  input  logic                   bond_write,       // given a cycle ahead, like the copies
  input  logic                   bond_buffer,
  input  logic [J_W-1:0]         bond_entry,
  input  logic [WIDE_W-1:0]      bond_kappa,       // in the cycle after the three above
  input  logic [WIDE_W-1:0]      bond_rho,

  // READ PORTS
  input  logic                   zeta_read_buffer,
  input  logic [J_W-1:0]         zeta_read_j,
  input  logic [J_W-1:0]         zeta_read_k,
  output logic [ZE_W-1:0]        zeta_entry_j,
  output logic [ZE_W-1:0]        zeta_entry_k,
  input  logic                   force_read_buffer,
  input  logic [J_W-1:0]         force_read_j,
  input  logic [J_W-1:0]         force_read_k,
  output logic [FE_W-1:0]        force_entry_j,
  output logic [FE_W-1:0]        force_entry_k
);

  localparam int ENTRIES = 2 * MAXN;

  logic [ZE_W-1:0]                zeta_set [0:1][0:MAXN-1];
  logic [FE_PAIR_W-1:0]           force_pair [0:1][0:MAXN-1];
  logic [FE_W-FE_PAIR_W-1:0]      force_bond [0:1][0:MAXN-1];
  logic [ENTRIES-1:0]             zeta_clk;
  logic [ENTRIES-1:0]             pair_clk;
  logic [ENTRIES-1:0]             bond_clk;
  logic [ENTRIES-1:0]             stage_clk;

  // ENTRIES
  // Entry b*MAXN + j holds neighbor j of the atom in buffer b. Every entry has its own clock gates,
  // each opened by an enable flop of its own.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    localparam int BUFFER = e / MAXN;
    localparam int J = e % MAXN;
    localparam int PORT = J % 2;

    logic [PV_W-1:0] word;
    logic            zeta_enable;
    logic            pair_enable;
    logic            stage_enable;
    logic            bond_enable;

    assign word = copy_word[PORT*PV_W +: PV_W];

    // The move follows transfer by a cycle. Slice control starts no force block on the moved
    // results before then, and the staged results of the buffer's next atom land later still.
    always_ff @(posedge clk) begin
      zeta_enable <= zeta_write[PORT] && copy_buffer[PORT] == 1'(BUFFER)
                     && copy_entry[PORT*J_W +: J_W] == J_W'(J);
      pair_enable <= force_write[PORT] && copy_buffer[PORT] == 1'(BUFFER)
                     && copy_entry[PORT*J_W +: J_W] == J_W'(J);
      stage_enable <= bond_write && bond_buffer == 1'(BUFFER) && bond_entry == J_W'(J);
      bond_enable <= transfer && transfer_buffer == 1'(BUFFER);
    end

    clock_gate u_zeta_gate (
      .clk         (clk),
      .enable      (zeta_enable),
      .test_enable (scan_en),
      .gated_clk   (zeta_clk[e])
    );

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[e])
    );

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[e])
    );

    clock_gate u_bond_gate (
      .clk         (clk),
      .enable      (bond_enable),
      .test_enable (scan_en),
      .gated_clk   (bond_clk[e])
    );

    logic [ZE_W-1:0]           zeta_q;
    logic [FE_PAIR_W-1:0]      pair_q;
    logic [FE_W-FE_PAIR_W-1:0] bond_q;
    logic [FE_W-FE_PAIR_W-1:0] staged_q;

    always_ff @(posedge stage_clk[e]) begin
      staged_q <= {bond_rho, bond_kappa};
    end

    always_ff @(posedge zeta_clk[e]) begin
      zeta_q <= {word[PV_FC_LSB +: VEC_W], word[PV_EX_LSB +: 3*VEC_W]};
    end

    always_ff @(posedge pair_clk[e]) begin
      pair_q <= word[FE_PAIR_W-1:0];
    end

    always_ff @(posedge bond_clk[e]) begin
      bond_q <= staged_q;
    end

    assign zeta_set[BUFFER][J] = zeta_q;
    assign force_pair[BUFFER][J] = pair_q;
    assign force_bond[BUFFER][J] = bond_q;
  end

  // READ PORTS
  assign zeta_entry_j = zeta_set[zeta_read_buffer][entry_of(zeta_read_j)];
  assign zeta_entry_k = zeta_set[zeta_read_buffer][entry_of(zeta_read_k)];
  assign force_entry_j = {force_bond[force_read_buffer][entry_of(force_read_j)],
                          force_pair[force_read_buffer][entry_of(force_read_j)]};
  assign force_entry_k = {force_bond[force_read_buffer][entry_of(force_read_k)],
                          force_pair[force_read_buffer][entry_of(force_read_k)]};

endmodule
