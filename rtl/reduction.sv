// Adds the four slices' partial forces atom by atom into one force beat per atom.
module reduction
  import tersoff_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               start,
  input  logic [COUNT_W-1:0]                 atom_count,
  input  logic                               dist_error,
  input  logic [SLICES-1:0]                  partial_valid,
  input  logic [SLICES-1:0][PARTIAL_W-1:0]   partial_data,
  output logic [SLICES-1:0]                  partial_ready,
  output logic                               out_valid,
  output logic [155:0]                       out_beat,
  input  logic                               out_ready,
  output logic                               compute_end,
  output logic                               last_beat,
  output logic                               frame_error
);

  assign partial_ready = '0;
  assign out_valid = 1'b0;
  assign out_beat = '0;
  assign compute_end = 1'b0;
  assign last_beat = 1'b0;
  assign frame_error = 1'b0;

endmodule
