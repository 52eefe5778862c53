`timescale 1ns/1ps
module ring_traffic (
  input  logic         clk,
  input  logic         ring_rst_n,
  output logic         in_valid,
  output logic [511:0] in_data,
  input  logic         out_valid,
  input  logic [511:0] out_data
);

  localparam int LATENCY = 2;
  localparam int SETTLE = 4;  // cycles after a ring reset in which a beat may still be dropped
  localparam int REPORT_LIMIT = 12;

  int          valid_percent = 70;
  int          errors = 0;
  int          passed = 0;
  int          dropped = 0;
  logic        history_valid [LATENCY];
  logic [511:0] history_data [LATENCY];
  int          reset_edges = 0;      // rising edges seen with the ring reset asserted
  int          since_release = SETTLE + LATENCY + 1;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    for (int i = 0; i < LATENCY; i++) begin
      history_valid[i] = 1'b0;
      history_data[i] = '0;
    end
  end

  always @(posedge clk) begin
    reset_edges = ring_rst_n ? 0 : reset_edges + 1;
  end

  function automatic logic [511:0] noise();
    logic [511:0] value;
    for (int w = 0; w < 16; w++) begin
      value[w*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  task automatic report(input string what, input logic expect_valid);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("ERROR %0.1f ns: ring %s (expected valid %0b, got valid %0b)", $realtime, what,
               expect_valid, out_valid);
    end
  endtask

  // CHECK AND DRIVE
  // A beat offered on one falling edge must leave the south pin LATENCY falling edges later.
  // While the ring reset holds, nothing leaves; just after it, a beat may be dropped but never altered.
  always @(negedge clk) begin
    logic expect_valid;
    logic [511:0] expect_data;
    expect_valid = history_valid[LATENCY-1];
    expect_data = history_data[LATENCY-1];
    if (!ring_rst_n) begin
      since_release = 0;
      if (reset_edges > 0 && out_valid) begin
        report("beat left a station held in reset", 1'b0);
      end
      if (expect_valid) begin
        dropped++;
      end
    end else if (since_release <= SETTLE + LATENCY) begin
      since_release++;
      if (out_valid && !(expect_valid && out_data == expect_data)) begin
        report("beat appeared after reset that was not offered two cycles before", expect_valid);
      end else if (expect_valid && !out_valid) begin
        dropped++;
      end else if (out_valid) begin
        passed++;
      end
    end else begin
      if (out_valid != expect_valid) begin
        report(expect_valid ? "beat lost or late" : "beat out of nothing", expect_valid);
      end else if (out_valid && out_data != expect_data) begin
        report("beat altered", expect_valid);
      end else if (out_valid) begin
        passed++;
      end
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      history_valid[i] = history_valid[i-1];
      history_data[i] = history_data[i-1];
    end
    in_valid = $urandom_range(99) < valid_percent;
    in_data = noise();
    history_valid[0] = in_valid;
    history_data[0] = in_data;
  end

endmodule
