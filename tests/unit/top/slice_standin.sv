// Behavioural stand-in of the force slice for the top-level unit tests: logs its feed and returns checkable partials.
`timescale 1ns/1ps
module force_slice (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         feed_valid,
  input  logic [127:0] feed_data,
  output logic         feed_ready,
  output logic         partial_valid,
  output logic [159:0] partial_data,
  input  logic         partial_ready,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int Depth = 16;
  localparam int LogSize = 8192;

  // Set by the testbench: percentage of cycles in which the stand-in works on a record, and an
  // extra number of idle cycles after each center record.
  int work_percent = 100;
  int center_cycles = 0;

  // LOG
  logic [127:0] log_records [LogSize];
  int           log_count = 0;
  int           protocol_errors = 0;

  // INPUT
  // Every valid record is taken; ready is high only while four more records fit.
  logic         in_valid;
  logic [127:0] in_data;
  logic [127:0] queue [Depth];
  int           queue_count = 0;
  int           queue_read = 0;

  always_ff @(posedge core_clk) begin
    in_valid <= feed_valid;
    in_data <= feed_data;
  end

  // FORCE BANKS
  logic [47:0] fx [1024];
  logic [47:0] fy [1024];
  logic [47:0] fz [1024];
  logic        draining = 1'b0;
  int          drain_count = 0;
  int          drain_next = 0;
  int          idle = 0;
  logic [1:0]  ready_history = '0;

  function automatic logic [47:0] extend(input logic [23:0] value);
    return {{24{value[23]}}, value};
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      queue_count = 0;
      queue_read = 0;
      draining = 1'b0;
      idle = 0;
      feed_ready <= 1'b0;
      partial_valid <= 1'b0;
      ready_history <= '0;
      for (int i = 0; i < 1024; i++) begin
        fx[i] = '0;
        fy[i] = '0;
        fz[i] = '0;
      end
    end else begin
      if (in_valid) begin
        if (queue_count == Depth) begin
          protocol_errors++;
        end else begin
          queue[(queue_read + queue_count) % Depth] = in_data;
          queue_count++;
        end
      end

      // WORK
      if (idle > 0) begin
        idle--;
      end else if (!draining && queue_count > 0 && $urandom_range(99) < work_percent) begin
        logic [127:0] record;
        logic [9:0]   index;
        record = queue[queue_read];
        queue_read = (queue_read + 1) % Depth;
        queue_count--;
        if (log_count < LogSize) begin
          log_records[log_count] = record;
        end
        log_count++;
        index = record[81:72];
        if (record[127:126] == 2'd0 || record[127:126] == 2'd1) begin
          fx[index] = fx[index] + extend(record[23:0]);
          fy[index] = fy[index] + extend(record[47:24]);
          fz[index] = fz[index] + extend(record[71:48]);
          if (record[127:126] == 2'd0) begin
            idle = center_cycles;
          end
        end else if (record[127:126] == 2'd3) begin
          draining = 1'b1;
          drain_count = int'(record[10:0]);
          drain_next = 0;
        end
      end

      // DRAIN: a partial goes out only two cycles after ready was seen high
      ready_history <= {ready_history[0], partial_ready};
      partial_valid <= 1'b0;
      if (draining && ready_history[0]) begin
        partial_valid <= 1'b1;
        partial_data <= {1'b0, 5'd0, 10'(drain_next), fz[drain_next], fy[drain_next], fx[drain_next]};
        fx[drain_next] = '0;
        fy[drain_next] = '0;
        fz[drain_next] = '0;
        drain_next++;
        if (drain_next == drain_count) begin
          draining = 1'b0;
        end
      end

      feed_ready <= queue_count + 4 <= Depth;
    end
  end

  assign scan_out = '0;

endmodule
