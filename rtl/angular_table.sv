// The 32 entries of the angular table G in registers, with one read port that the lanes share.
module angular_table
  import tersoff_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     write,
  input  logic [4:0]               write_entry,
  input  logic [TABLE_DATA_W-1:0]  write_data,
  input  logic [4:0]               read_entry,
  output logic [VALUE_W-1:0]       read_value,
  output logic signed [VEC_W-1:0]  read_slope
);

  // Entries are loaded between frames only, so each has its own clock gate and no reset. A write
  // is registered with its data and lands a cycle later, so that each gate opens from a flop.
  // Slopes saturate to 18 bits on the way in, since the force pass multiplies them on B.
  logic [VALUE_W-1:0]       value [0:G_ENTRIES-1];
  logic signed [VEC_W-1:0]  slope [0:G_ENTRIES-1];
  logic [G_ENTRIES-1:0]     entry_clk;
  logic [G_ENTRIES-1:0]     entry_enable;
  logic [VALUE_W-1:0]       value_written;
  logic [VEC_W-1:0]         slope_written;

  always_ff @(posedge clk) begin
    for (int e = 0; e < G_ENTRIES; e++) begin
      entry_enable[e] <= write && write_entry == 5'(e);
    end
    value_written <= write_data[ENTRY_VALUE_LSB +: VALUE_W];
    slope_written <= take18(48'($signed(write_data[0 +: WIDE_W])), 0);
  end

  for (genvar e = 0; e < G_ENTRIES; e++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [VALUE_W-1:0]       value_q;
    logic signed [VEC_W-1:0]  slope_q;

    always_ff @(posedge entry_clk[e]) begin
      value_q <= value_written;
      slope_q <= slope_written;
    end

    assign value[e] = value_q;
    assign slope[e] = slope_q;
  end

  assign read_value = value[read_entry];
  assign read_slope = slope[read_entry];

endmodule
