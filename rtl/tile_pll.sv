// Port list of the PLL macro, which synthesis and layout take from its own views.
module tile_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] refdiv,
  input  logic [5:0] fbdiv,
  input  logic [1:0] postdiv,
  output logic       clk_out,
  output logic       lock
);

endmodule
