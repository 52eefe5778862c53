// Simulation model of the flip-flop cell with an inverted output.
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !D;
  end

endmodule
