// Walks the owned atoms' neighbor lists and feeds each atom and its neighbors to its slice.
module distributor
  import tersoff_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [COUNT_W-1:0]                atom_count,
  input  logic [COUNT_W-1:0]                owned_count,
  input  logic [12:0]                       list_words,
  output logic                              first_record,
  output logic                              frame_error,
  output logic [1:0]                        list_read,
  output logic [1:0][10:0]                  list_addr,
  input  logic [1:0][38:0]                  list_data,
  output logic [1:0]                        position_read,
  output logic [1:0][7:0]                   position_addr,
  input  logic [1:0][255:0]                 position_data,
  input  logic                              table_valid,
  input  logic [ENTRY_W-1:0]                table_entry,
  input  logic [TABLE_SELECT_W-1:0]         table_select,
  input  logic [TABLE_DATA_W-1:0]           table_data,
  output logic                              table_ready,
  output logic                              table_pending,
  output logic [SLICES-1:0]                 feed_valid,
  output logic [SLICES-1:0][FEED_W-1:0]     feed_data,
  input  logic [SLICES-1:0]                 feed_ready
);

  assign first_record = 1'b0;
  assign frame_error = 1'b0;
  assign list_read = '0;
  assign list_addr = '0;
  assign position_read = '0;
  assign position_addr = '0;
  assign table_ready = 1'b0;
  assign table_pending = 1'b0;
  assign feed_valid = '0;
  assign feed_data = '0;

endmodule
