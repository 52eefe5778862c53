// Force slice fed with one slice's feed records of a model case, checked against its partial records.
module force_slice_tb;
  import tersoff_pkg::*;

  localparam int MAX_RECORDS = 8192;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic feed_valid = 1'b0;
  logic [127:0] feed_data = '0;
  logic feed_ready;
  logic partial_valid;
  logic [159:0] partial_data;
  logic partial_ready = 1'b0;
  logic [7:0] scan_out;

  logic [127:0] feeds [0:MAX_RECORDS-1];
  logic [159:0] partials [0:MAX_RECORDS-1];
  string folder;
  string slice_name;
  int feed_count = 0;
  int partial_count = 0;
  int sent = 0;
  int received = 0;
  int errors = 0;
  int stall_percent = 0;
  int first_feed = -1;
  int first_partial = -1;
  int cycle = 0;
  int drain_rate = 0;

  // DRAIN RATE
  // Cycles of the first and last partial record of each frame, a frame starting at atom 0.
  int drain_first [$];
  int drain_last [$];
  int drain_records [$];

  always #5 core_clk = ~core_clk;

  force_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .feed_valid    (feed_valid),
    .feed_data     (feed_data),
    .feed_ready    (feed_ready),
    .partial_valid (partial_valid),
    .partial_data  (partial_data),
    .partial_ready (partial_ready),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always @(posedge core_clk) begin
    cycle++;
  end

  // FEED SOURCE
  // Like the distributor: every cycle with feed_valid high carries one record, sent only after
  // feed_ready has been seen high in a flop.
  logic ready_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ready_seen <= 1'b0;
      feed_valid <= 1'b0;
    end else begin
      ready_seen <= feed_ready;
      if (ready_seen && sent < feed_count && ($urandom % 100) >= stall_percent) begin
        feed_valid <= 1'b1;
        feed_data <= feeds[sent];
        if (first_feed < 0 && feeds[sent][127:126] != KIND_TABLE) begin
          first_feed = cycle;
        end
        sent++;
      end else begin
        feed_valid <= 1'b0;
      end
    end
  end

  // PARTIAL SINK
  // Like the reduction: every cycle with partial_valid high carries one record, and each needs a
  // cycle of partial_ready two cycles earlier.
  logic [1:0] ready_history = '0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (partial_valid) begin
        if (first_partial < 0) begin
          first_partial = cycle;
        end
        if (!ready_history[1]) begin
          $display("BENCH FAIL partial sent without a grant");
          errors++;
        end
        if (received >= partial_count) begin
          $display("BENCH FAIL extra partial %h", partial_data);
          errors++;
        end else if (partial_data !== partials[received]) begin
          $display("BENCH FAIL partial %0d: got %h", received, partial_data);
          $display("                 want %h", partials[received]);
          errors++;
        end
        received++;
        if (partial_data[153:144] == 10'd0) begin
          drain_first.push_back(cycle);
          drain_last.push_back(cycle);
          drain_records.push_back(1);
        end else if (drain_records.size() > 0) begin
          drain_last[$] = cycle;
          drain_records[$]++;
        end
      end
      ready_history <= {ready_history[0], partial_ready};
      partial_ready <= ($urandom % 100) >= stall_percent;
    end
  end

  initial begin
    if (!$value$plusargs("case=%s", folder)) begin
      folder = "tests/cases/small";
    end
    if (!$value$plusargs("slice=%s", slice_name)) begin
      slice_name = "sw";
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 0;
    end
    if (!$value$plusargs("drain_rate=%d", drain_rate)) begin
      drain_rate = 0;
    end
    // All ones marks the end of the vectors: no record of either kind has every bit set.
    for (int r = 0; r < MAX_RECORDS; r++) begin
      feeds[r] = '1;
      partials[r] = '1;
    end
    $readmemh({folder, "/feed_", slice_name, ".hex"}, feeds);
    $readmemh({folder, "/partial_", slice_name, ".hex"}, partials);
    while (feed_count < MAX_RECORDS && feeds[feed_count] != '1) begin
      feed_count++;
    end
    while (partial_count < MAX_RECORDS && partials[partial_count] != '1) begin
      partial_count++;
    end
    if (feed_count == 0 || partial_count == 0) begin
      $display("BENCH FAIL no vectors in %s", folder);
      $finish;
    end

    repeat (20) @(posedge core_clk);
    core_rst_n <= 1'b1;
    wait (received == partial_count);
    repeat (100) @(posedge core_clk);
    $display("force slice %s %s: %0d feed records, %0d partials checked in %0d cycles", folder, slice_name,
             feed_count, received, cycle);
    $display("cycles from the first atom record to the first partial: %0d", first_partial - first_feed);

    // The force stream drains one atom per fabric beat (800 ps) and the slice must keep up with it
    // at 714 ps a cycle while partial_ready stays high, so N partials span at most (N - 1) x 800 / 714
    // cycles.
    if (drain_rate != 0) begin
      if (stall_percent != 0 || drain_records.size() == 0) begin
        $display("BENCH FAIL the drain rate needs stall 0 and a whole frame");
        errors++;
      end
      foreach (drain_records[f]) begin
        int span;
        span = drain_last[f] - drain_first[f];
        $display("measured: frame %0d drains %0d partials in %0d cycles, %0d cycles without a partial", f,
                 drain_records[f], span + 1, span + 1 - drain_records[f]);
        if (span * 714 > (drain_records[f] - 1) * 800) begin
          $display("BENCH FAIL frame %0d: %0d partials over %0d cycles, %0.3f cycles each, limit %0.3f", f,
                   drain_records[f], span + 1, real'(span) / (drain_records[f] - 1), 800.0 / 714.0);
          errors++;
        end
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("BENCH FAIL watchdog: %0d of %0d records sent, %0d of %0d partials", sent, feed_count,
             received, partial_count);
    $finish;
  end

endmodule
