// Atom records of the frame in two SRAMs, written while loading and read by the distributor.
module position_cache (
  input  logic              clk,
  input  logic              write,
  input  logic              write_bank,
  input  logic [7:0]        write_addr,
  input  logic [255:0]      write_data,
  input  logic [1:0]        read,
  input  logic [1:0][7:0]   read_addr,
  output logic [1:0][255:0] read_data
);

  // Loading and reading belong to different phases of a frame, so they never meet.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;

    assign bank_write = write && write_bank == 1'(b);

    sram_256x256 u_sram (
      .clk   (clk),
      .ce    (bank_write || read[b]),
      .we    (bank_write),
      .addr  (bank_write ? write_addr : read_addr[b]),
      .wdata (write_data),
      .rdata (read_data[b])
    );
  end

endmodule
