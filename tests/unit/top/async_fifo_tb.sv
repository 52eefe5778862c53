// Unit test of the clock-crossing FIFO: order, throughput, resets in mid traffic and a stopped reader clock.
`timescale 1ns/1ps
module async_fifo_tb;

  localparam int Width = 32;

  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rd_clk_on = 1'b1;
  logic wr_clk_on = 1'b1;
  logic wr_raw_n = 1'b0;
  logic rd_raw_n = 1'b0;

  always #0.4 if (wr_clk_on) wr_clk = !wr_clk;
  always #0.357 if (rd_clk_on) rd_clk = !rd_clk;

  // Each side's reset is both raw resets through its own synchronizer, as in the tile.
  logic wr_rst_n;
  logic rd_rst_n;

  reset_sync u_wr_sync (.clk(wr_clk), .rst_n_in(wr_raw_n && rd_raw_n), .rst_n_out(wr_rst_n));
  reset_sync u_rd_sync (.clk(rd_clk), .rst_n_in(wr_raw_n && rd_raw_n), .rst_n_out(rd_rst_n));

  logic             wr_valid = 1'b0;
  logic [Width-1:0] wr_data;
  logic             wr_ready;
  logic             rd_valid;
  logic [Width-1:0] rd_data;
  logic             rd_ready = 1'b0;

  async_fifo #(.Width(Width), .Reserve(0)) dut (
    .wr_clk   (wr_clk),
    .wr_rst_n (wr_rst_n),
    .wr_open  (1'b1),
    .wr_valid (wr_valid),
    .wr_data  (wr_data),
    .wr_ready (wr_ready),
    .rd_clk   (rd_clk),
    .rd_rst_n (rd_rst_n),
    .rd_valid (rd_valid),
    .rd_data  (rd_data),
    .rd_ready (rd_ready)
  );

  int errors = 0;
  int sent = 0;
  int reads = 0;
  int wr_percent = 100;
  int rd_percent = 100;

  // WRITER
  // A word carries the number of resets the writer has seen and its place since the last one.
  // A word taken at the edge where the reset arrives is dropped with the rest of that period.
  logic [15:0] wr_epoch = '0;
  logic        wr_in_reset = 1'b1;

  assign wr_data = {wr_epoch, 16'(sent)};

  always @(negedge wr_clk) begin
    wr_in_reset <= !wr_rst_n;
    if (!wr_valid || wr_ready) begin
      wr_valid <= $urandom_range(99) < wr_percent;
    end
  end

  always @(posedge wr_clk) begin
    if (wr_in_reset) begin
      if (sent != 0) begin
        wr_epoch <= wr_epoch + 16'd1;
      end
      sent <= 0;
    end else if (wr_valid && wr_ready) begin
      sent <= sent + 1;
    end
  end

  // READER
  // Words of one period come in order from zero; a later period never shows an older word.
  logic [15:0] rd_epoch = '0;
  int          next_word = 0;

  always @(negedge rd_clk) begin
    rd_ready <= $urandom_range(99) < rd_percent;
  end

  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data[31:16] == rd_epoch && rd_data[15:0] == 16'(next_word)) begin
        next_word <= next_word + 1;
      end else if (rd_data[31:16] > rd_epoch && rd_data[15:0] == 16'd0) begin
        rd_epoch <= rd_data[31:16];
        next_word <= 1;
      end else begin
        errors++;
        if (errors < 10) begin
          $display("ERROR %0t: read %h, expected %h", $realtime, rd_data, {rd_epoch, 16'(next_word)});
        end
      end
      reads <= reads + 1;
    end
  end

  task automatic run_for(input int words);
    int target;
    target = reads + words;
    while (reads < target) begin
      @(posedge rd_clk);
    end
  endtask

  initial begin
    real t0;
    real t1;

    // RESET AT START
    #5;
    wr_raw_n = 1'b1;
    rd_raw_n = 1'b1;
    #5;

    // ORDER WITH RANDOM STALLS
    wr_percent = 70;
    rd_percent = 60;
    run_for(2000);

    // THROUGHPUT: the faster reader sees one word per writer cycle
    wr_percent = 100;
    rd_percent = 100;
    run_for(50);
    t0 = $realtime;
    run_for(1000);
    t1 = $realtime;
    $display("throughput %0.3f words per writer cycle", 1000.0 * 0.8 / (t1 - t0));
    if (1000.0 * 0.8 / (t1 - t0) < 0.99) begin
      errors++;
      $display("ERROR: throughput below one word per writer cycle");
    end

    // FULL: a slow reader throttles the writer without loss
    rd_percent = 10;
    run_for(300);
    rd_percent = 100;

    // RESET OF THE READER SIDE IN MID TRAFFIC
    // Words held in the FIFO are dropped, and nothing written before the reset is read after it.
    wr_percent = 80;
    rd_percent = 20;
    run_for(100);
    #0.13;
    rd_raw_n = 1'b0;
    #0.05;
    @(posedge wr_clk);
    @(posedge wr_clk);
    #0.01;
    if (wr_ready !== 1'b0) begin
      errors++;
      $display("ERROR: wr_ready high after the reader's reset reached the writer side");
    end
    #3;
    rd_raw_n = 1'b1;
    rd_percent = 70;
    run_for(500);

    // RESET OF THE WRITER SIDE WITH THE READER CLOCK STOPPED
    rd_clk_on = 1'b0;
    #2;
    wr_raw_n = 1'b0;
    @(posedge wr_clk);
    @(posedge wr_clk);
    #0.01;
    if (wr_ready !== 1'b0) begin
      errors++;
      $display("ERROR: wr_ready high during the reset with the reader clock stopped");
    end
    #5;
    wr_raw_n = 1'b1;
    #3;
    rd_clk_on = 1'b1;
    run_for(500);

    // RESET WITH THE WRITER CLOCK STOPPED
    // The reader leaves its reset while the writer's pointer still holds its old value.
    wr_percent = 100;
    rd_percent = 30;
    run_for(200);
    wr_clk_on = 1'b0;
    #1;
    rd_raw_n = 1'b0;
    #2;
    rd_raw_n = 1'b1;
    #10;
    wr_clk_on = 1'b1;
    rd_percent = 100;
    run_for(500);

    // SHORT RESET PULSE
    #0.21;
    wr_raw_n = 1'b0;
    #0.3;
    wr_raw_n = 1'b1;
    run_for(500);

    if (errors == 0) begin
      $display("PASS async_fifo_tb");
    end else begin
      $display("FAIL async_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL async_fifo_tb: watchdog");
    $finish;
  end

endmodule
