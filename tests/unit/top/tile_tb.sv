// Unit test of the tile top level with stand-in slices: load, distribution order, reduction, table writes, rates and aborts.
`timescale 1ns/1ps
module tile_tb;

  logic fabric_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_presetn = 1'b0;

  always #0.4 fabric_clk = !fabric_clk;
  always #5 apb_clk = !apb_clk;
  always #5 ref_clk = !ref_clk;

  logic         atom_in_valid = 1'b0;
  logic [255:0] atom_in_data = '0;
  logic         atom_in_ready;
  logic         force_out_valid;
  logic [255:0] force_out_data;
  logic         force_out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [511:0] ring_in_data = '0;
  logic         ring_out_valid;
  logic [511:0] ring_out_data;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [11:0]  paddr = '0;
  logic [31:0]  pwdata = '0;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [39:0]  scan_out;

  tersoff_tile dut (
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .ring_rst_n      (ring_rst_n),
    .atom_in_valid   (atom_in_valid),
    .atom_in_data    (atom_in_data),
    .atom_in_ready   (atom_in_ready),
    .force_out_valid (force_out_valid),
    .force_out_data  (force_out_data),
    .force_out_ready (force_out_ready),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .apb_pclk        (apb_clk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (psel),
    .apb_penable     (penable),
    .apb_pwrite      (pwrite),
    .apb_paddr       (paddr),
    .apb_pwdata      (pwdata),
    .apb_prdata      (prdata),
    .apb_pready      (pready),
    .apb_pslverr     (pslverr),
    .pll_ref_clk     (ref_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out)
  );

  int errors = 0;
  int received = 0;   // force beats taken in the current run

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  // FRAME BUILDER
  logic [255:0] beats [$];
  logic [127:0] expect_feed [4][$];
  logic [255:0] expect_force [$];

  logic [23:0] px [1024];
  logic [23:0] py [1024];
  logic [23:0] pz [1024];
  int          seen [1024];

  function automatic logic [47:0] extend(input logic [23:0] value);
    return {{24{value[23]}}, value};
  endfunction

  // Neighbors of owned atom a: `degree` atoms near a, with `bad` indices at or above atom_count
  // mixed in, packed three to a word; `empty_words` adds words with no entries.
  task automatic build_frame(input int atoms, input int owned, input int degree, input int bad_every,
                             input int empty_every);
    logic [38:0] words [$];
    logic        error;
    beats.delete();
    expect_force.delete();
    for (int s = 0; s < 4; s++) begin
      expect_feed[s].delete();
    end
    error = 1'b0;
    for (int i = 0; i < atoms; i++) begin
      px[i] = 24'($urandom);
      py[i] = 24'($urandom);
      pz[i] = 24'($urandom);
      seen[i] = 0;
    end

    // LISTS AND EXPECTED FEEDS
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
          error = 1'b1;
        end
        entries.push_back(n);
        kept.push_back(n);
      end
      // pack
      begin
        int pos;
        logic empty_done;
        pos = 0;
        empty_done = 1'b0;
        do begin
          logic [38:0] word;
          int count;
          word = '0;
          count = 0;
          if (empty_every > 0 && (a % empty_every) == 1 && !empty_done) begin
            empty_done = 1'b1;
          end else begin
            while (count < 3 && pos < entries.size()) begin
              word[count*12 +: 12] = 12'(entries[pos]);
              pos++;
              count++;
            end
          end
          word[37:36] = 2'(count);
          word[38] = pos >= entries.size();
          words.push_back(word);
        end while (pos < entries.size());
      end
      // expected records
      begin
        logic [127:0] record;
        record = '0;
        record[127:126] = 2'd0;
        record[71:0] = {pz[a], py[a], px[a]};
        record[81:72] = 10'(a);
        record[82] = kept.size() == 0;
        expect_feed[a % 4].push_back(record);
        seen[a]++;
        for (int k = 0; k < kept.size(); k++) begin
          record = '0;
          record[127:126] = 2'd1;
          record[71:0] = {pz[kept[k]], py[kept[k]], px[kept[k]]};
          record[81:72] = 10'(kept[k]);
          record[82] = k == kept.size() - 1;
          expect_feed[a % 4].push_back(record);
          seen[kept[k]]++;
        end
      end
    end
    if (words.size() == 0) begin
      words.push_back(39'h40_0000_0000);
    end
    for (int s = 0; s < 4; s++) begin
      logic [127:0] record;
      record = '0;
      record[127:126] = 2'd3;
      record[10:0] = 11'(atoms);
      expect_feed[s].push_back(record);
    end

    // BEATS
    begin
      logic [255:0] beat;
      beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat[10:0] = 11'(atoms);
      beat[26:16] = 11'(owned);
      beat[44:32] = 13'(words.size());
      beats.push_back(beat);
      for (int b = 0; b < (atoms + 1) / 2; b++) begin
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int h = 0; h < 2; h++) begin
          if (2 * b + h < atoms) begin
            beat[h*128 + 0 +: 24] = px[2*b+h];
            beat[h*128 + 32 +: 24] = py[2*b+h];
            beat[h*128 + 64 +: 24] = pz[2*b+h];
          end
        end
        beats.push_back(beat);
      end
      for (int b = 0; b < (words.size() + 5) / 6; b++) begin
        beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        for (int w = 0; w < 6; w++) begin
          if (6 * b + w < words.size()) begin
            beat[40*w +: 39] = words[6*b+w];
          end
        end
        beats.push_back(beat);
      end
    end

    // EXPECTED FORCES
    for (int i = 0; i < atoms; i++) begin
      logic [255:0] beat;
      beat = '0;
      beat[47:0] = 48'(seen[i]) * extend(px[i]);
      beat[95:48] = 48'(seen[i]) * extend(py[i]);
      beat[143:96] = 48'(seen[i]) * extend(pz[i]);
      beat[153:144] = 10'(i);
      beat[154] = i == atoms - 1;
      beat[155] = error;
      expect_force.push_back(beat);
    end
  endtask

  // ATOM SOURCE
  int      send_position = 0;
  int      send_end = 0;
  int      gap_percent = 0;
  
  // HEADER WATCH
  int watch_at = -1;
  int watch_need = 0;

  always @(posedge fabric_clk) begin
    if (atom_in_valid && atom_in_ready) begin
      if (watch_at >= 0 && send_position == watch_at) begin
        if (received < watch_need) begin
          fail($sformatf("header taken after %0d of the previous frame's %0d force beats", received, watch_need));
        end
        watch_at = -1;
      end
      send_position++;
    end
  end

  always @(negedge fabric_clk) begin
    if (send_position < send_end && $urandom_range(99) >= gap_percent) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= beats[send_position];
    end else begin
      atom_in_valid <= 1'b0;
    end
  end

  // FORCE SINK
  int      ready_percent = 100;
  realtime last_force_at = 0.0;

  always @(negedge fabric_clk) begin
    force_out_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge fabric_clk) begin
    if (force_out_valid && force_out_ready) begin
      if (received >= expect_force.size()) begin
        fail($sformatf("force beat with none expected: atom %0d", force_out_data[153:144]));
      end else if (force_out_data !== expect_force[received]) begin
        fail($sformatf("force beat %0d: got atom %0d last %b error %b fx %h, expected atom %0d last %b error %b fx %h",
                       received, force_out_data[153:144], force_out_data[154], force_out_data[155],
                       force_out_data[47:0], expect_force[received][153:144], expect_force[received][154],
                       expect_force[received][155], expect_force[received][47:0]));
      end
      received++;
      last_force_at = $realtime;
    end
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

  // APB
  task automatic apb(input logic write, input logic [11:0] addr, input logic [31:0] data,
                     output logic [31:0] rdata, output logic error);
    int waits;
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge apb_clk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < 300) begin
      @(negedge apb_clk);
      waits++;
    end
    if (waits >= 300) begin
      fail($sformatf("APB access to 0x%03h hangs", addr));
    end
    rdata = prdata;
    error = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // FRAME RUN
  int log_start [4];

  task automatic mark_logs();
    log_start[0] = dut.u_slice_sw.log_count;
    log_start[1] = dut.u_slice_nw.log_count;
    log_start[2] = dut.u_slice_se.log_count;
    log_start[3] = dut.u_slice_ne.log_count;
  endtask

  function automatic logic [127:0] logged(input int s, input int i);
    case (s)
      0: return dut.u_slice_sw.log_records[i];
      1: return dut.u_slice_nw.log_records[i];
      2: return dut.u_slice_se.log_records[i];
      default: return dut.u_slice_ne.log_records[i];
    endcase
  endfunction

  function automatic int log_count(input int s);
    case (s)
      0: return dut.u_slice_sw.log_count;
      1: return dut.u_slice_nw.log_count;
      2: return dut.u_slice_se.log_count;
      default: return dut.u_slice_ne.log_count;
    endcase
  endfunction

  task automatic check_feeds(input string what);
    for (int s = 0; s < 4; s++) begin
      if (log_count(s) - log_start[s] != expect_feed[s].size()) begin
        fail($sformatf("%s: slice %0d took %0d records, expected %0d", what, s, log_count(s) - log_start[s],
                       expect_feed[s].size()));
      end
      for (int i = 0; i < expect_feed[s].size() && log_start[s] + i < log_count(s); i++) begin
        if (logged(s, log_start[s] + i) !== expect_feed[s][i]) begin
          fail($sformatf("%s: slice %0d record %0d is %h, expected %h", what, s, i,
                         logged(s, log_start[s] + i), expect_feed[s][i]));
          break;
        end
      end
    end
  endtask

  task automatic run_frame(input string what);
    int limit;
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
    limit = 0;
    while (received < expect_force.size() && limit < 200000) begin
      @(posedge fabric_clk);
      limit++;
    end
    if (limit >= 200000) begin
      fail($sformatf("%s: %0d of %0d force beats", what, received, expect_force.size()));
    end
    repeat (20) @(posedge fabric_clk);
    check_feeds(what);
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
    int          cycles_small;
    int          cycles_large;
    int          frames_before;
    logic [255:0] first_beats [$];
    logic [255:0] first_force [$];
    logic [127:0] first_feed [4][$];

    // RESET AND LOCK
    #25;
    apb_presetn = 1'b1;
    ring_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait_core();

    // FIRST FRAME
    build_frame(64, 40, 4, 0, 0);
    run_frame("first frame");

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
    run_frame("varied frame");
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
    run_frame("no owned atoms");
    build_frame(1024, 512, 4, 0, 0);
    run_frame("full frame");

    // TABLE WRITE DURING A FRAME: refused
    build_frame(256, 200, 4, 0, 0);
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
    #300;
    apb(1'b1, 12'h028, 32'h0, rdata, error);
    if (!error) begin
      fail("table write during a frame accepted");
    end
    while (received < expect_force.size()) begin
      @(posedge fabric_clk);
    end
    repeat (20) @(posedge fabric_clk);
    check_feeds("frame with a refused table write");

    // COMPUTE RATE: slope of COMPUTE_CYCLES over two frame sizes of four-neighbor atoms
    build_frame(512, 128, 4, 0, 0);
    run_frame("rate, 128 atoms");
    apb(1'b0, 12'h014, '0, rdata, error);
    cycles_small = int'(rdata);
    build_frame(512, 384, 4, 0, 0);
    run_frame("rate, 384 atoms");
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
    run_frame("back-to-back frames");
    if (watch_at >= 0) begin
      fail("second header not seen");
    end

    // FABRIC RESET DURING LOAD: the frame aborts and is sent again
    build_frame(300, 250, 4, 0, 0);
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
    wait (send_position == 60);
    #0.13;
    fabric_rst_n = 1'b0;
    #20;
    send_end = 0;
    fabric_rst_n = 1'b1;
    wait_core();
    run_frame("frame sent again after an abort in load");

    // FABRIC RESET DURING DRAIN
    build_frame(600, 500, 4, 0, 0);
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
    wait (received == 100);
    #0.37;
    fabric_rst_n = 1'b0;
    #15;
    send_end = 0;
    fabric_rst_n = 1'b1;
    wait_core();
    run_frame("frame sent again after an abort in drain");

    // CORE RESET DURING COMPUTE
    apb(1'b0, 12'h018, '0, rdata, error);
    frames_before = int'(rdata);
    build_frame(500, 400, 4, 0, 0);
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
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
    run_frame("frame after a core reset");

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
