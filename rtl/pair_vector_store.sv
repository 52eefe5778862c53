// The two pair-vector SRAMs, with pair writes served first, then drain index reads, then the two copies.
module pair_vector_store
  import tersoff_pkg::*;
(
  input  logic              clk,

  // PAIR WRITE (NEVER WAITS)
  input  logic              write,
  input  logic [SLOT_W-1:0] write_slot,
  input  logic [J_W-1:0]    write_j,
  input  logic [PV_W-1:0]   write_word,

  // READS, ONE REQUEST PER SRAM FOR EACH REQUESTER: 0 DRAIN, 1 FORCE COPY, 2 ZETA COPY
  input  logic [2:0][1:0]   request,
  input  logic [2:0][1:0][SLOT_W+J_W-2:0] request_address,   // {slot, j[2:1]}
  output logic [2:0][1:0]   grant,
  output logic [1:0][PV_W-1:0] rdata                        // the cycle after the grant
);

  logic [1:0]       ce;
  logic [1:0]       we;
  logic [1:0][7:0]  address;

  for (genvar s = 0; s < 2; s++) begin : g_sram
    logic writing;

    assign writing = write && write_j[0] == 1'(s);

    always_comb begin
      grant[0][s] = !writing && request[0][s];
      grant[1][s] = !writing && !request[0][s] && request[1][s];
      grant[2][s] = !writing && !request[0][s] && !request[1][s] && request[2][s];
    end

    assign ce[s] = writing || request[0][s] || request[1][s] || request[2][s];
    assign we[s] = writing;

    always_comb begin
      if (writing) begin
        address[s] = {2'b00, write_slot, write_j[J_W-1:1]};
      end else if (request[0][s]) begin
        address[s] = {2'b00, request_address[0][s]};
      end else if (request[1][s]) begin
        address[s] = {2'b00, request_address[1][s]};
      end else begin
        address[s] = {2'b00, request_address[2][s]};
      end
    end

    sram_256x128 u_sram (
      .clk   (clk),
      .ce    (ce[s]),
      .we    (we[s]),
      .addr  (address[s]),
      .wdata (write_word),
      .rdata (rdata[s])
    );
  end

endmodule
