// Load, compute and drain sequencing of a frame and the frame cycle counters.
module frame_control
  import tersoff_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    core_rst_n,
  input  logic                    in_valid,
  input  logic [BEAT_W-1:0]       in_data,
  output logic                    in_ready,
  output logic                    position_write,
  output logic                    position_bank,
  output logic [7:0]              position_addr,
  output logic [255:0]            position_data,
  output logic [1:0]              list_write,
  output logic [1:0][10:0]        list_addr,
  output logic [1:0][38:0]        list_data,
  output logic                    dist_start,
  output logic [COUNT_W-1:0]      atom_count,
  output logic [COUNT_W-1:0]      owned_count,
  output logic [12:0]             list_words,
  input  logic                    dist_first_record,
  input  logic                    table_pending,
  input  logic                    reduce_last_beat,
  input  logic                    reduce_compute_end,
  input  logic                    reduce_frame_error,
  output logic                    frame_busy,
  output logic                    done_parity,
  output logic [31:0]             frame_cycles,
  output logic [31:0]             compute_cycles,
  output logic [31:0]             frame_count,
  output logic                    frame_error_seen
);

  assign in_ready = 1'b0;
  assign position_write = 1'b0;
  assign position_bank = 1'b0;
  assign position_addr = '0;
  assign position_data = '0;
  assign list_write = '0;
  assign list_addr = '0;
  assign list_data = '0;
  assign dist_start = 1'b0;
  assign atom_count = '0;
  assign owned_count = '0;
  assign list_words = '0;
  assign frame_busy = 1'b0;
  assign done_parity = 1'b0;
  assign frame_cycles = '0;
  assign compute_cycles = '0;
  assign frame_count = '0;
  assign frame_error_seen = 1'b0;

endmodule
