// Unit test of the tile top level with stand-in slices: load, distribution order, reduction, table writes, rates and aborts.
`timescale 1ns/1ps
module tile_tb;

  localparam int ShownErrors = 20;
  localparam bit SourceGaps = 1'b1;

`include "tile_bench.svh"

  // Neighbors of owned atom a: `degree` atoms near a, with `bad` indices at or above atom_count
  // mixed in, packed three to a word; `empty_words` adds words with no entries.
  task automatic build_frame(input int atoms, input int owned, input int degree, input int bad_every,
                             input int empty_every);
    start_frame(atoms);
    for (int a = 0; a < owned; a++) begin
      int entries [$];
      int kept [$];
      int d;
      d = (degree < 0) ? (a % 7) : degree;
      for (int k = 0; k < d; k++) begin
        int n;
        n = (a + 1 + k * 3 + (a % 5)) % atoms;
        if (n == a) begin
          n = (n + 1) % atoms;
        end
        if (bad_every > 0 && (a + k) % bad_every == 0) begin
          entries.push_back(atoms + (a % 3) * 700 % (4096 - atoms) );
          frame_error = 1'b1;
        end
        entries.push_back(n);
        kept.push_back(n);
      end
      add_atom(a, entries, kept, empty_every > 0 && (a % empty_every) == 1);
    end
    finish_frame(atoms, owned, 1'b1);
  endtask

  // FORCE SINK
  int ready_percent = 100;

  always @(negedge fabric_clk) begin
    force_out_ready <= $urandom_range(99) < ready_percent;
  end

  // RING
  // Every beat entering the north pin leaves the south pin two fabric cycles later.
  logic [512:0] ring_sent [$];
  int           ring_checked = 0;

  always @(negedge fabric_clk) begin
    ring_in_valid <= $urandom_range(1);
    ring_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                     $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  end

  int ring_settle = 0;

  always @(posedge fabric_clk) begin
    ring_settle <= ring_rst_n ? ring_settle + 1 : 0;
    if (ring_settle > 3) begin
      ring_sent.push_back({ring_in_valid, ring_in_data});
      if (ring_sent.size() > 2) begin
        logic [512:0] was;
        was = ring_sent.pop_front();
        if (was[512] !== ring_out_valid || (was[512] && was[511:0] !== ring_out_data)) begin
          fail("ring beat changed or lost");
        end
        ring_checked++;
      end
    end
  end

  // FRAME RUN
  task automatic run_frame_noted(input string what);
    logic complete;
    run_frame(what, 200000, complete);
    $display("%0t ns: %s done, %0d force beats", $realtime, what, received);
  endtask

  task automatic wait_core();
    wait (dut.frame_reset_n === 1'b1);
    repeat (40) @(posedge fabric_clk);
    $display("%0t ns: core out of reset", $realtime);
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    logic        complete;
    int          cycles_small;
    int          cycles_large;
    int          frames_before;
    logic [255:0] first_beats [$];
    logic [255:0] first_force [$];
    logic [127:0] first_feed [4][$];

    // RESET AND LOCK
    release_resets();
    wait_core();

    // FIRST FRAME
    build_frame(64, 40, 4, 0, 0);
    run_frame_noted("first frame");

    // TABLE WRITE BETWEEN FRAMES
    mark_logs();
    apb(1'b1, 12'h020, 32'h0000_0105, rdata, error);
    apb(1'b1, 12'h024, 32'hCAFE_F00D, rdata, error);
    apb(1'b1, 12'h028, 32'h1234_5678, rdata, error);
    if (error) begin
      fail("table write between frames refused");
    end
    for (int s = 0; s < 4; s++) begin
      logic [127:0] record;
      record = '0;
      record[127:126] = 2'd2;
      record[6:0] = 7'h05;
      record[9:7] = 3'd1;
      record[73:10] = 64'h1234_5678_CAFE_F00D;
      if (log_count(s) != log_start[s] + 1 || logged(s, log_start[s]) !== record) begin
        fail($sformatf("table write did not reach slice %0d", s));
      end
    end

    // VARIED LISTS, DROPPED ENTRIES, EMPTY WORDS, STALLS
    build_frame(101, 77, -1, 9, 4);
    gap_percent = 20;
    ready_percent = 60;
    dut.u_slice_sw.work_percent = 50;
    dut.u_slice_se.center_cycles = 7;
    run_frame_noted("varied frame");
    apb(1'b0, 12'h004, '0, rdata, error);
    if (rdata[3] !== 1'b1) begin
      fail("frame error not shown in STATUS");
    end
    dut.u_slice_sw.work_percent = 100;
    dut.u_slice_se.center_cycles = 0;
    gap_percent = 0;
    ready_percent = 100;

    // FRAME WITH NO OWNED ATOMS AND A FULL-SIZE FRAME
    build_frame(7, 0, 4, 0, 0);
    run_frame_noted("no owned atoms");
    build_frame(1024, 512, 4, 0, 0);
    run_frame_noted("full frame");

    // TABLE WRITE DURING A FRAME: refused
    build_frame(256, 200, 4, 0, 0);
    send_frame();
    #300;
    apb(1'b1, 12'h028, 32'h0, rdata, error);
    if (!error) begin
      fail("table write during a frame accepted");
    end
    collect_frame("frame with a refused table write", 200000, complete);

    // COMPUTE RATE: slope of COMPUTE_CYCLES over two frame sizes of four-neighbor atoms
    build_frame(512, 128, 4, 0, 0);
    run_frame_noted("rate, 128 atoms");
    apb(1'b0, 12'h014, '0, rdata, error);
    cycles_small = int'(rdata);
    build_frame(512, 384, 4, 0, 0);
    run_frame_noted("rate, 384 atoms");
    apb(1'b0, 12'h014, '0, rdata, error);
    cycles_large = int'(rdata);
    $display("compute cycles %0d and %0d: %0.2f cycles per atom", cycles_small, cycles_large,
             real'(cycles_large - cycles_small) / 256.0);
    if (real'(cycles_large - cycles_small) / 256.0 > 3.05) begin
      fail("distribution slower than one four-neighbor atom every 3 core cycles");
    end
    apb(1'b0, 12'h010, '0, rdata, error);
    $display("frame cycles of the 384-atom frame %0d", rdata);

    // BACK-TO-BACK FRAMES: the second header waits for the first frame's last force beat
    build_frame(64, 64, 4, 0, 0);
    first_beats = beats;
    first_force = expect_force;
    for (int s = 0; s < 4; s++) first_feed[s] = expect_feed[s];
    build_frame(80, 60, 3, 0, 0);
    for (int i = first_beats.size() - 1; i >= 0; i--) beats.push_front(first_beats[i]);
    for (int i = first_force.size() - 1; i >= 0; i--) expect_force.push_front(first_force[i]);
    for (int s = 0; s < 4; s++) begin
      for (int i = first_feed[s].size() - 1; i >= 0; i--) expect_feed[s].push_front(first_feed[s][i]);
    end
    watch_need = first_force.size();
    watch_at = first_beats.size();
    run_frame_noted("back-to-back frames");
    if (watch_at >= 0) begin
      fail("second header not seen");
    end

    // FABRIC RESET DURING LOAD: the frame aborts and is sent again
    build_frame(300, 250, 4, 0, 0);
    send_frame();
    wait (send_position == 60);
    #0.13;
    fabric_rst_n = 1'b0;
    #20;
    send_end = 0;
    fabric_rst_n = 1'b1;
    wait_core();
    run_frame_noted("frame sent again after an abort in load");

    // FABRIC RESET DURING DRAIN
    build_frame(600, 500, 4, 0, 0);
    send_frame();
    wait (received == 100);
    #0.37;
    fabric_rst_n = 1'b0;
    #15;
    send_end = 0;
    fabric_rst_n = 1'b1;
    wait_core();
    run_frame_noted("frame sent again after an abort in drain");

    // CORE RESET DURING COMPUTE
    apb(1'b0, 12'h018, '0, rdata, error);
    frames_before = int'(rdata);
    build_frame(500, 400, 4, 0, 0);
    send_frame();
    wait (dut.u_distributor.walking === 1'b1);
    #3.3;
    core_rst_n = 1'b0;
    repeat (3) @(posedge fabric_clk);
    #0.1;
    if (atom_in_ready !== 1'b0 || force_out_valid !== 1'b0) begin
      fail("ports open after the third fabric edge of the core reset");
    end
    #30;
    send_end = 0;
    core_rst_n = 1'b1;
    wait_core();
    apb(1'b0, 12'h018, '0, rdata, error);
    if (rdata != 0) begin
      fail("frame count not cleared by the core reset");
    end
    run_frame_noted("frame after a core reset");

    $display("ring beats checked %0d", ring_checked);
    if (errors == 0) begin
      $display("PASS tile_tb");
    end else begin
      $display("FAIL tile_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tile_tb: watchdog");
    $finish;
  end

endmodule
