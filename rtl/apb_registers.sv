// APB3 register slave with the PLL control, status and a handshake to the core registers.
module apb_registers
  import tersoff_pkg::*;
(
  input  logic                      apb_clk,
  input  logic                      apb_rst_n,
  input  logic                      apb_handshake_rst_n,
  input  logic                      pll_control_rst_n,
  input  logic                      psel,
  input  logic                      penable,
  input  logic                      pwrite,
  input  logic [11:0]               paddr,
  input  logic [31:0]               pwdata,
  output logic [31:0]               prdata,
  output logic                      pready,
  output logic                      pslverr,
  input  logic                      test_mode,
  input  logic                      pll_lock,
  input  logic                      core_in_reset,
  input  logic                      fabric_in_reset,
  output logic                      pll_enable,
  output logic [3:0]                pll_refdiv,
  output logic [5:0]                pll_fbdiv,
  output logic [1:0]                pll_postdiv,
  input  logic                      core_clk,
  input  logic                      core_handshake_rst_n,
  input  logic [31:0]               frame_cycles,
  input  logic [31:0]               compute_cycles,
  input  logic [31:0]               frame_count,
  input  logic                      frame_busy,
  input  logic                      frame_error_seen,
  output logic                      table_valid,
  output logic [ENTRY_W-1:0]        table_entry,
  output logic [TABLE_SELECT_W-1:0] table_select,
  output logic [TABLE_DATA_W-1:0]   table_data,
  input  logic                      table_ready
);

  assign prdata = '0;
  assign pready = 1'b1;
  assign pslverr = 1'b0;
  assign pll_enable = 1'b0;
  assign pll_refdiv = 4'd1;
  assign pll_fbdiv = 6'd14;
  assign pll_postdiv = 2'd0;
  assign table_valid = 1'b0;
  assign table_entry = '0;
  assign table_select = '0;
  assign table_data = '0;

endmodule
