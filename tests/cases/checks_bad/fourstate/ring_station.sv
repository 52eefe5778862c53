// Ring station whose valid keeps its unknown power-up value while the ring reset is asserted.
module ring_station (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  logic ring_rst_n;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (ring_rst_n)
  );

  always_ff @(posedge clk) begin
    if (ring_rst_n) begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

endmodule
