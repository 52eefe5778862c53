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
  localparam int SETTLE = 2;  // edges after a ring reset whose beats may still be dropped
  localparam int REPORT_LIMIT = 12;

  int           valid_percent = 70;
  int           errors = 0;
  int           passed = 0;
  int           dropped = 0;
  logic         history_valid [LATENCY];
  logic [511:0] history_data [LATENCY];
  logic         history_droppable [LATENCY];
  int           reset_edges = 0;      // rising edges seen with the ring reset asserted
  int           release_edges = SETTLE + 1;
  logic         pulse_seen = 1'b0;    // the reset fell since the last falling clock edge
  logic         reset_acted = 1'b0;   // the stations start unknown until a clock edge in reset

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    for (int i = 0; i < LATENCY; i++) begin
      history_valid[i] = 1'b0;
      history_data[i] = '0;
      history_droppable[i] = 1'b1;
    end
  end

  always @(negedge ring_rst_n) begin
    pulse_seen = 1'b1;
  end

  always @(posedge clk) begin
    if (!ring_rst_n) begin
      reset_edges = reset_edges + 1;
      release_edges = 0;
      reset_acted = 1'b1;
    end else begin
      reset_edges = 0;
      if (release_edges <= SETTLE) begin
        release_edges = release_edges + 1;
      end
    end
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
  // A beat offered on one falling edge leaves the south pin LATENCY falling edges later, unaltered.
  // While the ring reset holds, nothing leaves. A beat inside the stations when the reset falls, or
  // taken on the first SETTLE edges after the release, may be dropped but never altered.
  always @(negedge clk) begin
    logic expect_valid;
    logic [511:0] expect_data;
    logic droppable;
    logic in_reset;
    expect_valid = history_valid[LATENCY-1];
    expect_data = history_data[LATENCY-1];
    droppable = history_droppable[LATENCY-1];
    in_reset = !ring_rst_n || pulse_seen;
    pulse_seen = 1'b0;
    if (reset_acted) begin
      if (!ring_rst_n && reset_edges > 0) begin
        if (out_valid) begin
          report("beat left a station held in reset", 1'b0);
        end
      end else if (droppable || in_reset) begin
        if (out_valid && !(expect_valid && out_data == expect_data)) begin
          report("beat around a ring reset that was not offered two cycles before", expect_valid);
        end
      end else if (out_valid != expect_valid) begin
        report(expect_valid ? "beat lost or late" : "beat out of nothing", expect_valid);
      end else if (out_valid && out_data != expect_data) begin
        report("beat altered", expect_valid);
      end
    end
    if (out_valid) begin
      passed++;
    end else if (expect_valid) begin
      dropped++;
    end
    for (int i = LATENCY - 1; i > 0; i--) begin
      history_valid[i] = history_valid[i-1];
      history_data[i] = history_data[i-1];
      history_droppable[i] = history_droppable[i-1] || in_reset;
    end
    in_valid = $urandom_range(99) < valid_percent;
    in_data = noise();
    history_valid[0] = in_valid;
    history_data[0] = in_data;
    history_droppable[0] = in_reset || !ring_rst_n || release_edges < SETTLE;
  end

endmodule
