// Simulation model of the strong SLVT clock gate that the clock-tree stage puts in place of the RTL's gates.
module ICGx4_ASAP7_75t_SL (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic open;

  always_latch begin
    if (!CLK) begin
      open <= ENA | SE;
    end
  end

  assign GCLK = CLK & open;

endmodule
