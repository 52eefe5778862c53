// Testbench of the PLL model: lock time, output period, disable and divider settings.
module pll_model_tb;

  logic       ref_clk = 1'b0;
  logic       enable = 1'b0;
  logic [3:0] refdiv = 4'd1;
  logic [5:0] fbdiv = 6'd14;
  logic [1:0] postdiv = 2'd0;
  logic       clk_out;
  logic       lock;

  realtime ref_half = 5.0;
  int      errors = 0;
  int      ref_edges = 0;
  int      early_edges = 0;
  int      lock_cycles = 20;

  always #(ref_half) ref_clk = !ref_clk;

  tile_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (enable),
    .refdiv  (refdiv),
    .fbdiv   (fbdiv),
    .postdiv (postdiv),
    .clk_out (clk_out),
    .lock    (lock)
  );

  always @(posedge ref_clk) begin
    ref_edges++;
  end

  always @(posedge clk_out) begin
    if (!lock) begin
      early_edges++;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("%t: %s", $realtime, text);
  endtask

  // Enables the PLL and checks that lock comes on the expected reference edge.
  task automatic enable_and_lock();
    int start;
    @(negedge ref_clk);
    enable = 1'b1;
    start = ref_edges;
    fork
      begin
        wait (lock);
      end
      begin
        #(2.0 * ref_half * (lock_cycles + 5));
      end
    join_any
    if (!lock) begin
      fail("no lock");
    end else if (ref_edges - start != lock_cycles) begin
      fail($sformatf("lock after %0d reference cycles, expected %0d", ref_edges - start, lock_cycles));
    end
  endtask

  // Measures the mean output period over a whole number of reference periods.
  task automatic check_period(input real ratio, input int cycles);
    realtime first;
    realtime previous;
    realtime mean;
    realtime expected;
    expected = 2.0 * ref_half / ratio;
    repeat (2) @(posedge clk_out);
    first = $realtime;
    previous = first;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk_out);
      if ($realtime - previous > expected + 0.0015 || $realtime - previous < expected - 0.0015) begin
        fail($sformatf("output period %.4f ns, expected %.4f ns", $realtime - previous, expected));
      end
      previous = $realtime;
    end
    mean = ($realtime - first) / cycles;
    $display("%t: x%.2f of %.1f ns: mean period %.5f ns", $realtime, ratio, 2.0 * ref_half, mean);
    if (mean > expected + 0.00002 || mean < expected - 0.00002) begin
      fail($sformatf("mean output period %.5f ns, expected %.5f ns", mean, expected));
    end
  endtask

  // Disables the PLL while the output is high and checks that lock and the output fall at once.
  task automatic disable_now();
    @(posedge clk_out);
    #0.1;
    enable = 1'b0;
    #0.001;
    if (lock || clk_out) begin
      fail("lock or clk_out still high after enable fell");
    end
    early_edges = 0;
    repeat (5) @(posedge ref_clk);
    if (early_edges != 0) begin
      fail("clk_out toggles while disabled");
    end
  endtask

  initial begin
    if ($test$plusargs("bad")) begin
      lock_cycles = 19;
    end

    // DEFAULT SETTING
    repeat (5) @(posedge ref_clk);
    if (lock || clk_out) begin
      fail("lock or clk_out high before enable");
    end
    enable_and_lock();
    if (early_edges != 0) begin
      fail("clk_out toggled before lock");
    end
    check_period(14.0, 140);

    if ($test$plusargs("change_divider")) begin
      fbdiv = 6'd20;
      #1;
    end
    disable_now();

    // OTHER DIVIDERS
    refdiv = 4'd2;
    fbdiv = 6'd30;
    postdiv = 2'd1;
    enable_and_lock();
    check_period(7.5, 60);
    disable_now();

    // SLOWER REFERENCE
    refdiv = 4'd1;
    fbdiv = 6'd14;
    postdiv = 2'd0;
    ref_half = 4.0;
    repeat (3) @(posedge ref_clk);
    enable_and_lock();
    check_period(14.0, 140);
    disable_now();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
