// Unit test of the clock-crossing FIFO: order, throughput, resets in mid traffic, stopped clocks and reset ordering.
`timescale 1ns/1ps
module async_fifo_tb;

  localparam int Width = 32;

  // CLOCKS
  // Half periods are whole picoseconds and the reader starts 1 ps late, so writer edges fall on
  // even and reader edges on odd picoseconds and the two never coincide, whatever the periods.
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  logic rd_clk_on = 1'b1;
  logic wr_clk_on = 1'b1;
  int   wr_half_ps = 400;
  int   rd_half_ps = 357;

  always begin
    #(wr_half_ps * 1ps);
    if (wr_clk_on) wr_clk = !wr_clk;
  end

  initial begin
    #1ps;
    forever begin
      #(rd_half_ps * 1ps);
      if (rd_clk_on) rd_clk = !rd_clk;
    end
  end

  // RESETS
  // Each side takes its own domain's reset through a reset synchronizer and the other domain's
  // reset through a catching reset synchronizer and a synchronizer, as in the tile.
  logic wr_raw_n = 1'b0;
  logic rd_raw_n = 1'b0;
  logic wr_rst_n;
  logic wr_peer_caught_n;
  logic wr_peer_rst_n;
  logic rd_rst_n;
  logic rd_peer_caught_n;
  logic rd_peer_rst_n;

  reset_sync u_wr_sync (.clk(wr_clk), .rst_n_in(wr_raw_n), .rst_n_out(wr_rst_n));
  reset_sync u_wr_catch (.clk(wr_clk), .rst_n_in(rd_raw_n), .rst_n_out(wr_peer_caught_n));
  sync_cell u_wr_peer_sync (.clk(wr_clk), .d(wr_peer_caught_n), .q(wr_peer_rst_n));
  reset_sync u_rd_sync (.clk(rd_clk), .rst_n_in(rd_raw_n), .rst_n_out(rd_rst_n));
  reset_sync u_rd_catch (.clk(rd_clk), .rst_n_in(wr_raw_n), .rst_n_out(rd_peer_caught_n));
  sync_cell u_rd_peer_sync (.clk(rd_clk), .d(rd_peer_caught_n), .q(rd_peer_rst_n));

  logic             wr_valid = 1'b0;
  logic [Width-1:0] wr_data;
  logic             wr_ready;
  logic             rd_valid;
  logic [Width-1:0] rd_data;
  logic             rd_ready = 1'b0;

  async_fifo #(.Width(Width), .Reserve(0)) dut (
    .wr_clk        (wr_clk),
    .wr_rst_n      (wr_rst_n),
    .wr_peer_rst_n (wr_peer_rst_n),
    .wr_open       (1'b1),
    .wr_valid      (wr_valid),
    .wr_data       (wr_data),
    .wr_ready      (wr_ready),
    .rd_clk        (rd_clk),
    .rd_rst_n      (rd_rst_n),
    .rd_peer_rst_n (rd_peer_rst_n),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready)
  );

  int errors = 0;
  int sent = 0;
  int reads = 0;
  int wr_percent = 100;
  int rd_percent = 100;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, text);
    end
  endtask

  // WRITER
  // A word carries the number of times the writer side has closed and its place since then.
  logic [15:0] wr_epoch = '0;

  assign wr_data = {wr_epoch, 16'(sent)};

  always @(negedge wr_clk) begin
    if (!wr_valid || wr_ready) begin
      wr_valid <= $urandom_range(99) < wr_percent;
    end
  end

  always @(posedge wr_clk) begin
    if (!dut.wr_up) begin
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
        fail($sformatf("read %h, expected %h", rd_data, {rd_epoch, 16'(next_word)}));
      end
      reads <= reads + 1;
    end
  end

  // RESET ORDERING
  // A side's pointer may change on an edge only by one step, or be cleared with its port shut
  // since an earlier edge. The other side sees the cleared pointer through its synchronizer; a
  // clear counts there from the first edge that uses it (three edges after it was sampled) and
  // the side must be shut from that edge on. Each side's clears are numbered 2 ps after the
  // edge, an even time for the writer and odd for the reader, so no edge of the other clock
  // samples a number in the middle of its update; the number travels beside the pointer
  // through a model of the synchronizer.
  int wr_clears = 0;
  int rd_clears = 0;
  int wr_close_gap_min = 1000;
  int rd_close_gap_min = 1000;
  int wr_shut_edges = 0;
  int rd_shut_edges = 0;
  int wr_view_clears = 0;
  int rd_view_clears = 0;

  function automatic logic [3:0] gray_step(input logic [3:0] gray);
    logic [3:0] value;
    value[3] = gray[3];
    for (int i = 2; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    value = value + 4'd1;
    return value ^ (value >> 1);
  endfunction

  always @(posedge wr_clk) begin
    logic [3:0] previous;
    logic       open_before;
    previous = dut.wr_gray;
    open_before = dut.wr_up || wr_ready;
    wr_shut_edges = open_before ? 0 : wr_shut_edges + 1;
    #2ps;
    if (dut.wr_gray != previous && dut.wr_gray != gray_step(previous)) begin
      wr_clears++;
      if (open_before) begin
        fail($sformatf("write pointer cleared from %b on an edge with the writer's port open", previous));
      end else if (wr_shut_edges < wr_close_gap_min) begin
        wr_close_gap_min = wr_shut_edges;
      end
    end
  end

  always @(posedge rd_clk) begin
    logic [3:0] previous;
    logic       open_before;
    previous = dut.rd_gray;
    open_before = dut.rd_up || rd_valid;
    rd_shut_edges = open_before ? 0 : rd_shut_edges + 1;
    #2ps;
    if (dut.rd_gray != previous && dut.rd_gray != gray_step(previous)) begin
      rd_clears++;
      if (open_before) begin
        fail($sformatf("read pointer cleared from %b on an edge with the reader's port open", previous));
      end else if (rd_shut_edges < rd_close_gap_min) begin
        rd_close_gap_min = rd_shut_edges;
      end
    end
  end

  // The reader's model samples the writer's clear count beside its first stage.
  int wr_count_stage1 = 0;
  int wr_count_stage2 = 0;
  int wr_count_used = 0;
  int rd_count_stage1 = 0;
  int rd_count_stage2 = 0;
  int rd_count_used = 0;

  always @(posedge rd_clk) begin
    int arriving;
    arriving = wr_count_stage2;
    wr_count_stage2 <= wr_count_stage1;
    wr_count_stage1 <= wr_clears;
    #1ps;
    if (arriving != wr_count_used) begin
      wr_view_clears++;
      if (dut.rd_up || rd_valid) begin
        fail("the reader's port was open on the first edge that used a cleared write pointer");
      end
    end
    wr_count_used = arriving;
  end

  always @(posedge wr_clk) begin
    int arriving;
    arriving = rd_count_stage2;
    rd_count_stage2 <= rd_count_stage1;
    rd_count_stage1 <= rd_clears;
    #1ps;
    if (arriving != rd_count_used) begin
      rd_view_clears++;
      if (dut.wr_up || wr_ready) begin
        fail("the writer's port was open on the first edge that used a cleared read pointer");
      end
    end
    rd_count_used = arriving;
  end

  // TRAFFIC
  // Words must keep flowing; a run that stalls for 2 us after a reset is a lost handshake.
  task automatic run_for(input int words, input string what);
    int      target;
    realtime last;
    int      seen;
    target = reads + words;
    seen = reads;
    last = $realtime;
    while (reads < target) begin
      #1;
      if (reads != seen) begin
        seen = reads;
        last = $realtime;
      end else if ($realtime - last > 2000.0) begin
        fail($sformatf("%s: no word read for 2 us (%0d of %0d)", what, words - (target - reads), words));
        return;
      end
    end
  endtask

  // A pulse on one or both reset pins at a random point of the clocks, with random widths.
  task automatic random_reset(input int which, input real width_ns);
    #($urandom_range(1999) * 1ps);
    if (which != 1) wr_raw_n = 1'b0;
    if (which != 0) rd_raw_n = 1'b0;
    if (which == 3) begin
      #($urandom_range(1999) * 1ps);
      wr_raw_n = 1'b1;
      #(width_ns);
      wr_raw_n = 1'b0;
    end
    #(width_ns);
    wr_raw_n = 1'b1;
    #($urandom_range(3) * 0.3);
    rd_raw_n = 1'b1;
  endtask

  initial begin
    real t0;
    real t1;
    int  which;
    real width;

    // RESET AT START
    #5;
    wr_raw_n = 1'b1;
    rd_raw_n = 1'b1;
    #5;

    // ORDER WITH RANDOM STALLS
    wr_percent = 70;
    rd_percent = 60;
    run_for(2000, "order");

    // THROUGHPUT: the faster reader sees one word per writer cycle
    wr_percent = 100;
    rd_percent = 100;
    run_for(50, "throughput");
    t0 = $realtime;
    run_for(1000, "throughput");
    t1 = $realtime;
    $display("throughput %0.3f words per writer cycle", 1000.0 * 0.8 / (t1 - t0));
    if (1000.0 * 0.8 / (t1 - t0) < 0.99) begin
      fail("throughput below one word per writer cycle");
    end

    // FULL: a slow reader throttles the writer without loss
    rd_percent = 10;
    run_for(300, "full");
    rd_percent = 100;

    // RESET OF THE READER SIDE IN MID TRAFFIC
    // Words held in the FIFO are dropped, and nothing written before the reset is read after it.
    // The writer's port shuts on the third writer edge after the pin.
    wr_percent = 80;
    rd_percent = 20;
    run_for(100, "before a reader reset");
    @(posedge wr_clk);
    #0.13;
    rd_raw_n = 1'b0;
    repeat (2) @(posedge wr_clk);
    #0.01;
    if (dut.wr_up !== 1'b1) begin
      fail("writer side shut before the reader's reset was synchronized");
    end
    @(posedge wr_clk);
    #0.01;
    if (wr_ready !== 1'b0 || dut.wr_up !== 1'b0) begin
      fail("wr_ready high on the third writer edge after the reader's reset");
    end
    #3;
    rd_raw_n = 1'b1;
    rd_percent = 70;
    run_for(500, "after a reader reset");

    // RESET OF THE WRITER SIDE: its own port shuts on the first edge
    @(posedge wr_clk);
    #0.2;
    wr_raw_n = 1'b0;
    @(posedge wr_clk);
    #0.01;
    if (wr_ready !== 1'b0) begin
      fail("wr_ready high after the first edge of the writer's reset");
    end
    #3;
    wr_raw_n = 1'b1;
    run_for(500, "after a writer reset");

    // RESET OF THE WRITER SIDE WITH THE READER CLOCK STOPPED
    rd_clk_on = 1'b0;
    #2;
    wr_raw_n = 1'b0;
    @(posedge wr_clk);
    #0.01;
    if (wr_ready !== 1'b0) begin
      fail("wr_ready high during the reset with the reader clock stopped");
    end
    #5;
    wr_raw_n = 1'b1;
    #30;
    if (wr_ready !== 1'b0) begin
      fail("writer reopened before the stopped reader took part in the handshake");
    end
    rd_clk_on = 1'b1;
    run_for(500, "after a reset with the reader clock stopped");

    // RESET WITH THE WRITER CLOCK STOPPED
    // The reader leaves its reset while the writer's pointer still holds its old value.
    wr_percent = 100;
    rd_percent = 30;
    run_for(200, "before a reset with the writer clock stopped");
    wr_clk_on = 1'b0;
    #1;
    rd_raw_n = 1'b0;
    #2;
    rd_raw_n = 1'b1;
    #10;
    wr_clk_on = 1'b1;
    rd_percent = 100;
    run_for(500, "after a reset with the writer clock stopped");

    // SHORT RESET PULSES
    #0.21;
    wr_raw_n = 1'b0;
    #0.3;
    wr_raw_n = 1'b1;
    run_for(500, "after a short writer pulse");
    #0.17;
    rd_raw_n = 1'b0;
    #0.05;
    rd_raw_n = 1'b1;
    run_for(500, "after a short reader pulse");

    // RANDOM RESETS AT CLOCK RATIOS FROM 1:8 TO 8:1
    // Pins one, the other, both, or one twice around the other, with widths from 20 ps to 20 ns.
    for (int round = 0; round < 400; round++) begin
      case (round % 5)
        0: begin wr_half_ps = 400; rd_half_ps = 357; end
        1: begin wr_half_ps = 400; rd_half_ps = 3000; end
        2: begin wr_half_ps = 3000; rd_half_ps = 357; end
        3: begin wr_half_ps = 150 + $urandom_range(1000); rd_half_ps = 150 + $urandom_range(1000); end
        default: begin wr_half_ps = 357; rd_half_ps = 411; end
      endcase
      wr_percent = 30 + $urandom_range(70);
      rd_percent = 10 + $urandom_range(90);
      which = $urandom_range(3);
      width = ($urandom_range(3) == 0) ? 0.02 + $urandom_range(300) / 1000.0 : 0.5 + $urandom_range(195) / 10.0;
      run_for(5 + $urandom_range(40), "before a random reset");
      random_reset(which, width);
      run_for(30, $sformatf("after random reset %0d (pins %0d, width %0.2f ns, half periods %0d and %0d ps)",
                            round, which, width, wr_half_ps, rd_half_ps));
    end
    wr_half_ps = 400;
    rd_half_ps = 357;

    $display("clears seen: write pointer %0d, read pointer %0d; first use of a cleared pointer on the other side: %0d and %0d",
             wr_clears, rd_clears, wr_view_clears, rd_view_clears);
    $display("edges between a port's closing and its pointer's clear, least: writer %0d, reader %0d",
             wr_close_gap_min, rd_close_gap_min);
    if (wr_clears < 300 || rd_clears < 300 || wr_view_clears < 300 || rd_view_clears < 300) begin
      fail("too few pointer clears to judge the ordering");
    end
    if (errors == 0) begin
      $display("PASS async_fifo_tb");
    end else begin
      $display("FAIL async_fifo_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL async_fifo_tb: watchdog");
    $finish;
  end

endmodule
