// Testbench of the reset synchronizer, synchronizer, clock gate and clock mux wrappers.
module clock_reset_tb;

  logic clk = 1'b0;
  logic other_clk = 1'b0;
  logic rst_n_in = 1'b0;
  logic d = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic select = 1'b0;
  logic rst_n_out;
  logic q;
  logic q3;
  logic gated_clk;
  logic mux_clk;

  int errors = 0;
  int release_edges = 2;
  int gated_edges = 0;

  always #5 clk = !clk;
  always #3.5 other_clk = !other_clk;

  reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .rst_n_out (rst_n_out)
  );

  sync_cell u_sync_cell (
    .clk (clk),
    .d   (d),
    .q   (q)
  );

  sync_cell #(
    .STAGES (3)
  ) u_sync_cell3 (
    .clk (clk),
    .d   (d),
    .q   (q3)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  clock_mux u_clock_mux (
    .clk0    (clk),
    .clk1    (other_clk),
    .select  (select),
    .clk_out (mux_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges++;
  end

  task automatic fail(input string text);
    errors++;
    $display("%t: %s", $realtime, text);
  endtask

  // Counts rising edges of clk until the output goes high.
  task automatic edges_until(ref logic signal, input int limit, output int edges);
    edges = 0;
    while (!signal && edges <= limit) begin
      @(posedge clk);
      edges++;
      #1;
    end
  endtask

  initial begin
    int edges;
    if ($test$plusargs("bad")) begin
      release_edges = 1;
    end

    // RESET SYNCHRONIZER
    repeat (3) @(posedge clk);
    #1;
    if (rst_n_out !== 1'b0) begin
      fail("reset output not asserted");
    end
    @(negedge clk);
    rst_n_in = 1'b1;
    edges_until(rst_n_out, 4, edges);
    if (edges != release_edges) begin
      fail($sformatf("reset released after %0d edges, expected %0d", edges, release_edges));
    end
    @(posedge clk);
    #2;
    rst_n_in = 1'b0;
    #0.1;
    if (rst_n_out !== 1'b0) begin
      fail("reset output not asserted at once");
    end
    #1;
    rst_n_in = 1'b1;
    edges_until(rst_n_out, 4, edges);
    if (edges != release_edges) begin
      fail($sformatf("reset released after %0d edges, expected %0d", edges, release_edges));
    end

    // SYNCHRONIZER
    repeat (3) @(posedge clk);
    #2;
    d = 1'b1;
    edges_until(q, 4, edges);
    if (edges != 2) begin
      fail($sformatf("synchronizer passed the bit after %0d edges, expected 2", edges));
    end
    edges_until(q3, 4, edges);
    if (edges != 1) begin
      fail($sformatf("three-stage synchronizer passed the bit %0d edges after the two-stage one", edges));
    end

    // CLOCK GATE
    // The enable changes just after the rising edge, as a register clocked by clk drives it.
    @(posedge clk);
    gated_edges = 0;
    repeat (4) @(posedge clk);
    if (gated_edges != 0) begin
      fail("gated clock runs while disabled");
    end
    enable <= 1'b1;
    #1;
    if (gated_edges != 0) begin
      fail("gated clock passed the edge that set its enable");
    end
    repeat (4) @(posedge clk);
    enable <= 1'b0;
    @(posedge clk);
    #1;
    if (gated_edges != 4) begin
      fail($sformatf("gated clock gave %0d edges, expected 4", gated_edges));
    end
    test_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (gated_edges != 7) begin
      fail($sformatf("test enable gave %0d edges, expected 7", gated_edges - 4));
    end
    test_enable = 1'b0;

    // CLOCK MUX
    // Samples stay clear of both clocks' edges.
    #0.05;
    for (int sample = 0; sample < 40; sample++) begin
      #0.9;
      if (mux_clk !== clk) begin
        fail("clock mux does not pass clk0");
      end
    end
    select = 1'b1;
    for (int sample = 0; sample < 40; sample++) begin
      #0.9;
      if (mux_clk !== other_clk) begin
        fail("clock mux does not pass clk1");
      end
    end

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
