// Flip-flop chain that brings one asynchronous bit into the clock domain.
module sync_cell #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES:0] chain;  // input, then each stage's inverted output

  assign chain[0] = d;

  // Each stage drives the next one's D directly from QN, with no gate between them,
  // so the polarity alternates along the chain.
  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    DFFHQNx1_ASAP7_75t_R u_flop (
      .CLK (clk),
      .D   (chain[index]),
      .QN  (chain[index+1])
    );
  end

  if (STAGES % 2 == 0) begin : g_even
    assign q = chain[STAGES];
  end else begin : g_odd
    assign q = !chain[STAGES];
  end

endmodule
