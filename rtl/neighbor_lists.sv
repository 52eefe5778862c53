// Neighbor-list words of the frame in two SRAMs, even words in one and odd words in the other.
module neighbor_lists (
  input  logic             clk,
  input  logic [1:0]       write,
  input  logic [1:0][10:0] write_addr,
  input  logic [1:0][38:0] write_data,
  input  logic [1:0]       read,
  input  logic [1:0][10:0] read_addr,
  output logic [1:0][38:0] read_data
);

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_2048x39 u_sram (
      .clk   (clk),
      .ce    (write[b] || read[b]),
      .we    (write[b]),
      .addr  (write[b] ? write_addr[b] : read_addr[b]),
      .wdata (write_data[b]),
      .rdata (read_data[b])
    );
  end

endmodule
