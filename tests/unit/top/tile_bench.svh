  // CLOCKS AND RESETS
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

  // TILE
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
    if (errors < ShownErrors) begin
      $display("ERROR %0t: %s", $realtime, what);
    end
  endtask

  task automatic release_resets();
    #25;
    apb_presetn = 1'b1;
    ring_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // FRAME BUILDER
  // A bench's build_frame calls start_frame, then add_atom for each owned atom, then
  // finish_frame. The stand-in slices add the position of every record into the forces, so
  // atom i returns seen[i] times its position.
  logic [255:0] beats [$];
  logic [127:0] expect_feed [4][$];
  logic [255:0] expect_force [$];
  logic [38:0]  words [$];
  logic         frame_error;   // an entry at or above the atom count was listed

  logic [23:0] px [1024];
  logic [23:0] py [1024];
  logic [23:0] pz [1024];
  int          seen [1024];

  function automatic logic [47:0] extend(input logic [23:0] value);
    return {{24{value[23]}}, value};
  endfunction

  task automatic start_frame(input int atoms);
    beats.delete();
    expect_force.delete();
    for (int s = 0; s < 4; s++) begin
      expect_feed[s].delete();
    end
    words.delete();
    frame_error = 1'b0;
    for (int i = 0; i < atoms; i++) begin
      px[i] = 24'($urandom);
      py[i] = 24'($urandom);
      pz[i] = 24'($urandom);
      seen[i] = 0;
    end
  endtask

  // The list of owned atom a holds `entries` three to a word, and its slice must see the atoms
  // of `kept` only. An empty word is placed first when `empty_first` is set.
  task automatic add_atom(input int a, input int entries [$], input int kept [$], input logic empty_first);
    logic [127:0] record;
    logic         empty_done;
    int           pos;

    // PACK
    pos = 0;
    empty_done = !empty_first;
    do begin
      logic [38:0] word;
      int count;
      word = '0;
      count = 0;
      if (!empty_done) begin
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

    // EXPECTED RECORDS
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
  endtask

  // Unused beat bits are random where `random_fill` is set, and zero otherwise.
  function automatic logic [255:0] blank_beat(input logic random_fill);
    if (random_fill) begin
      return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
    return '0;
  endfunction

  task automatic finish_frame(input int atoms, input int owned, input logic random_fill);
    logic [255:0] beat;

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
    beat = blank_beat(random_fill);
    beat[10:0] = 11'(atoms);
    beat[26:16] = 11'(owned);
    beat[44:32] = 13'(words.size());
    beats.push_back(beat);
    for (int b = 0; b < (atoms + 1) / 2; b++) begin
      beat = blank_beat(random_fill);
      for (int h = 0; h < 2 && 2 * b + h < atoms; h++) begin
        beat[h*128 + 0 +: 24] = px[2*b+h];
        beat[h*128 + 32 +: 24] = py[2*b+h];
        beat[h*128 + 64 +: 24] = pz[2*b+h];
      end
      beats.push_back(beat);
    end
    for (int b = 0; b < (words.size() + 5) / 6; b++) begin
      beat = blank_beat(random_fill);
      for (int w = 0; w < 6 && 6 * b + w < words.size(); w++) begin
        beat[40*w +: 39] = words[6*b+w];
      end
      beats.push_back(beat);
    end

    // EXPECTED FORCES
    for (int i = 0; i < atoms; i++) begin
      beat = '0;
      beat[47:0] = 48'(seen[i]) * extend(px[i]);
      beat[95:48] = 48'(seen[i]) * extend(py[i]);
      beat[143:96] = 48'(seen[i]) * extend(pz[i]);
      beat[153:144] = 10'(i);
      beat[154] = i == atoms - 1;
      beat[155] = frame_error;
      expect_force.push_back(beat);
    end
  endtask

  // ATOM SOURCE
  int send_position = 0;
  int send_end = 0;
  int gap_percent = 0;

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

  // A bench without SourceGaps draws no random number here, so that its positions and its
  // sink's ready pattern do not depend on how long the source is busy.
  always @(negedge fabric_clk) begin
    if (send_position < send_end && (!SourceGaps || $urandom_range(99) >= gap_percent)) begin
      atom_in_valid <= 1'b1;
      atom_in_data <= beats[send_position];
    end else begin
      atom_in_valid <= 1'b0;
    end
  end

  // FORCE CHECK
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
    end
  end

  // FEED LOGS
  int log_start [4];

  function automatic int log_count(input int s);
    case (s)
      0: return dut.u_slice_sw.log_count;
      1: return dut.u_slice_nw.log_count;
      2: return dut.u_slice_se.log_count;
      default: return dut.u_slice_ne.log_count;
    endcase
  endfunction

  function automatic logic [127:0] logged(input int s, input int i);
    case (s)
      0: return dut.u_slice_sw.log_records[i];
      1: return dut.u_slice_nw.log_records[i];
      2: return dut.u_slice_se.log_records[i];
      default: return dut.u_slice_ne.log_records[i];
    endcase
  endfunction

  task automatic mark_logs();
    for (int s = 0; s < 4; s++) begin
      log_start[s] = log_count(s);
    end
  endtask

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

  // FRAME RUN
  task automatic send_frame();
    mark_logs();
    received = 0;
    send_position = 0;
    send_end = beats.size();
  endtask

  // Waits up to `limit` fabric cycles for the force beats of the frame being sent.
  task automatic collect_frame(input string what, input int limit, output logic complete);
    int cycles;
    cycles = 0;
    while (received < expect_force.size() && cycles < limit) begin
      @(posedge fabric_clk);
      cycles++;
    end
    complete = received == expect_force.size();
    if (!complete) begin
      fail($sformatf("%s: the port took %0d of %0d beats, %0d of %0d force beats in %0d fabric cycles", what,
                     send_position, beats.size(), received, expect_force.size(), limit));
      send_end = 0;
      return;
    end
    repeat (20) @(posedge fabric_clk);
    check_feeds(what);
  endtask

  task automatic run_frame(input string what, input int limit, output logic complete);
    send_frame();
    collect_frame(what, limit, complete);
  endtask

  // APB MASTER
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

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    logic        error;
    apb(1'b1, addr, data, rdata, error);
    if (error !== 1'b0) begin
      fail($sformatf("write of %h to 0x%03h gave PSLVERR", data, addr));
    end
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value);
    logic error;
    apb(1'b0, addr, '0, value, error);
    if (error !== 1'b0) begin
      fail($sformatf("read of 0x%03h gave PSLVERR", addr));
    end
  endtask
