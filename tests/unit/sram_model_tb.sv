// Testbench of the five SRAM wrappers with the project's macro models.
module sram_model_tb;

  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // WRAPPERS AND CHECKERS
  `define SRAM_CASE(WRAPPER, WIDTH, BITS, INDEX) \
    logic             ce_``INDEX; \
    logic             we_``INDEX; \
    logic [BITS-1:0]  addr_``INDEX; \
    logic [WIDTH-1:0] wdata_``INDEX; \
    logic [WIDTH-1:0] rdata_``INDEX; \
    WRAPPER u_``WRAPPER ( \
      .clk   (clk), \
      .ce    (ce_``INDEX), \
      .we    (we_``INDEX), \
      .addr  (addr_``INDEX), \
      .wdata (wdata_``INDEX), \
      .rdata (rdata_``INDEX) \
    ); \
    sram_checker #(.Width(WIDTH), .AddrBits(BITS), .Name(`"WRAPPER`")) u_check_``INDEX ( \
      .clk    (clk), \
      .ce     (ce_``INDEX), \
      .we     (we_``INDEX), \
      .addr   (addr_``INDEX), \
      .wdata  (wdata_``INDEX), \
      .rdata  (rdata_``INDEX), \
      .errors (errors[INDEX]), \
      .checks (checks[INDEX]), \
      .done   (done[INDEX]) \
    );

  int   errors [5];
  int   checks [5];
  logic [4:0] done;

  `SRAM_CASE(sram_256x256, 256, 8, 0)
  `SRAM_CASE(sram_2048x39, 39, 11, 1)
  `SRAM_CASE(sram_256x32, 32, 8, 2)
  `SRAM_CASE(sram_128x64, 64, 7, 3)
  `SRAM_CASE(sram_256x128, 128, 8, 4)

  initial begin
    int total_errors;
    int total_checks;
    wait (&done);
    total_errors = 0;
    total_checks = 0;
    for (int index = 0; index < 5; index++) begin
      total_errors += errors[index];
      total_checks += checks[index];
    end
    $display("sram models: %0d checks, %0d errors", total_checks, total_errors);
    if (total_errors == 0 && total_checks > 5 * 4000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
