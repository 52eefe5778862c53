// Port-level cases of the tile top with stand-in slices, one test for each +test name.
`timescale 1ns/1ps
module tile_ports_tb;

  localparam logic [11:0] AddrStatus = 12'h004;
  localparam logic [11:0] AddrPllCtrl = 12'h008;
  localparam logic [11:0] AddrFrameCycles = 12'h010;
  localparam logic [11:0] AddrComputeCycles = 12'h014;
  localparam logic [11:0] AddrFrameCount = 12'h018;
  localparam logic [11:0] AddrTableSelect = 12'h020;
  localparam logic [11:0] AddrTableDataLo = 12'h024;
  localparam logic [11:0] AddrTableDataHi = 12'h028;

  localparam int ShownErrors = 40;
  localparam bit SourceGaps = 1'b0;

  string test_name;

`include "tile_bench.svh"

  // FRAME BUILDER
  // Owned atom a lists `degree` atoms after it.
  task automatic build_frame(input int atoms, input int owned, input int degree);
    start_frame(atoms);
    for (int a = 0; a < owned; a++) begin
      int neighbors [$];
      for (int k = 0; k < degree; k++) begin
        neighbors.push_back((a + 1 + k) % atoms);
      end
      add_atom(a, neighbors, neighbors, 1'b0);
    end
    finish_frame(atoms, owned, 1'b0);
  endtask

  // DRAIN RATE MONITOR
  // Edges between a frame's first and last force beat that take no beat, split by the sink's
  // ready. Idle edges (ready high, no beat) are the tile's own gaps.
  logic sink_stalls = 1'b0;
  int   fabric_edge = 0;
  int   rate_beats;
  int   rate_first;
  int   rate_last;
  int   rate_idle;
  int   rate_stalled;
  int   idle_open;
  int   stalled_open;

  always @(negedge fabric_clk) begin
    force_out_ready <= !sink_stalls || $urandom_range(99) < 50;
  end

  task automatic clear_rate();
    rate_beats = 0;
    rate_first = 0;
    rate_last = 0;
    rate_idle = 0;
    rate_stalled = 0;
    idle_open = 0;
    stalled_open = 0;
  endtask

  always @(posedge fabric_clk) begin
    fabric_edge++;
    if (force_out_valid && force_out_ready) begin
      if (rate_beats == 0) begin
        rate_first = fabric_edge;
      end
      rate_last = fabric_edge;
      rate_beats++;
      rate_idle += idle_open;
      rate_stalled += stalled_open;
      idle_open = 0;
      stalled_open = 0;
    end else if (rate_beats > 0) begin
      if (force_out_ready) begin
        idle_open++;
      end else begin
        stalled_open++;
      end
    end
  end

  // SLICE PARTIALS
  // A slice may send in cycle t for each cycle t-2 of partial_ready. Between its first and last
  // partial of the frame, a grant that brings no partial would make the stand-in slower than
  // the real slice.
  int         partial_count [4];
  int         partial_first [4];
  int         partial_last [4];
  int         ready_cycles [4];
  int         grants_unused [4];
  logic [1:0] grant_history [4];
  int         core_edge = 0;

  function automatic logic slice_valid(input int s);
    case (s)
      0: return dut.u_slice_sw.partial_valid;
      1: return dut.u_slice_nw.partial_valid;
      2: return dut.u_slice_se.partial_valid;
      default: return dut.u_slice_ne.partial_valid;
    endcase
  endfunction

  function automatic logic slice_ready(input int s);
    case (s)
      0: return dut.u_slice_sw.partial_ready;
      1: return dut.u_slice_nw.partial_ready;
      2: return dut.u_slice_se.partial_ready;
      default: return dut.u_slice_ne.partial_ready;
    endcase
  endfunction

  task automatic clear_partials();
    for (int s = 0; s < 4; s++) begin
      partial_count[s] = 0;
      partial_first[s] = 0;
      partial_last[s] = 0;
      ready_cycles[s] = 0;
      grants_unused[s] = 0;
    end
  endtask

  always @(posedge dut.core_clk) begin
    core_edge++;
    for (int s = 0; s < 4; s++) begin
      if (slice_valid(s)) begin
        if (partial_count[s] == 0) begin
          partial_first[s] = core_edge;
        end
        partial_last[s] = core_edge;
        partial_count[s]++;
      end else if (partial_count[s] > 0 && partial_count[s] < expect_force.size() && grant_history[s][1]) begin
        grants_unused[s]++;
      end
      if (partial_count[s] > 0 && partial_count[s] < expect_force.size() && slice_ready(s)) begin
        ready_cycles[s]++;
      end
      grant_history[s] = {grant_history[s][0], slice_ready(s)};
    end
  end

  // CORE START
  // Polls STATUS until the PLL is locked and the core is out of reset.
  task automatic wait_core_up(input string what);
    logic [31:0] status;
    logic        error;
    int          polls;
    polls = 0;
    do begin
      apb(1'b0, AddrStatus, '0, status, error);
      polls++;
    end while ((status[0] !== 1'b1 || status[1] !== 1'b0 || status[2] !== 1'b0) && polls < 500);
    if (polls >= 500) begin
      fail($sformatf("%s: core not up, STATUS %h", what, status));
    end
    repeat (40) @(posedge fabric_clk);
  endtask

  // APB RESET DURING A CORE REGISTER WRITE
  // The write's setup phase is on APB edge S, and apb_presetn falls 3 ns after edge S+k, with the
  // master dropping the transfer as it does. TABLE_SELECT and TABLE_DATA_LO must read zero after
  // the reset. A TABLE_DATA_HI write must then reach all four slices whole (table 5, entry 0,
  // the data written before the reset) or none.
  task automatic abandoned_write(input logic [11:0] addr, input logic [31:0] data, input int after_edge,
                                 input realtime pulse);
    string       what;
    logic [31:0] value;
    logic [127:0] record;
    int          done_at;
    logic        sampled_ready;
    int          counts [4];

    what = $sformatf("write of %h to 0x%03h, %0.0f ns APB reset after edge S+%0d", data, addr, pulse, after_edge);
    if (addr == AddrTableDataHi) begin
      write_register(AddrTableSelect, 32'h0000_0500);
      write_register(AddrTableDataLo, 32'h0000_5000);
    end
    mark_logs();

    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = addr;
    pwdata = data;
    @(posedge apb_clk);
    @(negedge apb_clk);
    penable = 1'b1;
    done_at = 0;
    for (int e = 1; e <= after_edge; e++) begin
      sampled_ready = pready;
      @(posedge apb_clk);
      if (done_at == 0 && sampled_ready === 1'b1) begin
        done_at = e;
        #1;
        psel = 1'b0;
        penable = 1'b0;
      end
      if (e < after_edge) begin
        @(negedge apb_clk);
      end
    end
    if (done_at == 0) begin
      #3;
    end else begin
      #2;
    end
    apb_presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    #(pulse);
    apb_presetn = 1'b1;
    repeat (3) @(posedge apb_clk);

    read_register(AddrTableSelect, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: TABLE_SELECT reads %h, expected 0", what, value));
    end
    read_register(AddrTableDataLo, value);
    if (value !== 32'd0) begin
      fail($sformatf("%s: TABLE_DATA_LO reads %h, expected 0", what, value));
    end

    // TABLE WRITES AT THE SLICES
    repeat (200) @(posedge fabric_clk);
    record = '0;
    record[127:126] = 2'd2;
    record[9:7] = 3'd5;
    record[73:10] = {data, 32'h0000_5000};
    for (int s = 0; s < 4; s++) begin
      counts[s] = log_count(s) - log_start[s];
      for (int i = 0; i < counts[s]; i++) begin
        if (addr != AddrTableDataHi || logged(s, log_start[s] + i) !== record) begin
          fail($sformatf("%s: slice %0d wrote table %0d entry %0d = %h, expected %s", what, s,
                         logged(s, log_start[s] + i)[9:7], logged(s, log_start[s] + i)[6:0],
                         logged(s, log_start[s] + i)[73:10],
                         addr == AddrTableDataHi ? "table 5 entry 0 = {1234, 5000} or nothing" : "nothing"));
          break;
        end
      end
    end
    if ((counts[0] == 0) != (counts[1] == 0) || (counts[0] == 0) != (counts[2] == 0)
        || (counts[0] == 0) != (counts[3] == 0)) begin
      fail($sformatf("%s: the table write reached some slices only (%0d %0d %0d %0d records)", what,
                     counts[0], counts[1], counts[2], counts[3]));
    end
    $display("%s: %s, %0d %0d %0d %0d table records", what,
             done_at == 0 ? "PREADY low until the reset" : $sformatf("PREADY on edge S+%0d", done_at),
             counts[0], counts[1], counts[2], counts[3]);
  endtask

  task automatic test_apb_reset();
    logic complete;
    write_register(AddrTableSelect, 32'h0000_0500);
    write_register(AddrTableDataLo, 32'h0000_4000);
    write_register(AddrTableDataHi, 32'h0000_0000);
    for (int p = 0; p < 2; p++) begin
      for (int k = 1; k <= 3; k++) begin
        abandoned_write(AddrTableSelect, 32'h0000_02AA, k, p == 0 ? 2.0 : 12.0);
        abandoned_write(AddrTableDataHi, 32'h0000_1234, k, p == 0 ? 2.0 : 12.0);
      end
    end
    build_frame(40, 24, 4);
    run_frame("frame after the APB resets", 20000, complete);
  endtask

  // LOSS OF LOCK WHILE THE FIFOS REOPEN
  // A fabric reset of 2 ns, then a PLL_CTRL write that clears enable with its setup phase on the
  // APB edge `after_rise` ns after fabric_rst_n rises, so that lock falls on that edge while the
  // FIFO halves are in their reopen handshake. Software relocks at fbdiv 1, 2 or 14 (100 MHz,
  // 200 MHz or 1.4 GHz) and then offers a frame of 24 atoms, 8 owned, which must complete. Each
  // point starts from a core and fabric reset at the default dividers.
  realtime lock_fell_at = 0.0;
  realtime fabric_rose_at = 0.0;

  always @(negedge dut.pll_lock) begin
    lock_fell_at = $realtime;
  end

  always @(posedge fabric_rst_n) begin
    fabric_rose_at = $realtime;
  end

  task automatic lock_loss_point(input realtime after_rise, input int fbdiv, input int parity, output logic complete);
    string       what;
    realtime     edge_at;
    logic [31:0] rdata;
    logic        error;

    what = $sformatf("lock lost %0.2f ns after the fabric reset, APB edge parity %0d, relock at fbdiv %0d",
                     after_rise, parity, fbdiv);
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core_up($sformatf("%s, restart", what));

    // APB edges stand at 5 ns + 10 ns k, and the parity of k sets the fabric clock's phase.
    edge_at = 5.0 + 10.0 * $ceil(($realtime + 40.0 - 5.0) / 10.0);
    if (int'((edge_at - 5.0) / 10.0) % 2 != parity) begin
      edge_at += 10.0;
    end
    fork
      begin
        #(edge_at - after_rise - 2.0 - $realtime);
        fabric_rst_n = 1'b0;
        #2.0;
        fabric_rst_n = 1'b1;
      end
      begin
        #(edge_at - 10.0 - $realtime);
        apb(1'b1, AddrPllCtrl, 32'h0000_0E10, rdata, error);
      end
    join
    if (error !== 1'b0) begin
      fail($sformatf("%s: clearing enable gave PSLVERR", what));
    end
    if (lock_fell_at != edge_at || lock_fell_at - fabric_rose_at - after_rise > 0.001
        || lock_fell_at - fabric_rose_at - after_rise < -0.001) begin
      fail($sformatf("%s: lock fell %0.3f ns after the fabric reset, on no APB edge", what,
                     lock_fell_at - fabric_rose_at));
    end
    if (fbdiv != 14) begin
      write_register(AddrPllCtrl, 32'h0000_0010 | (fbdiv << 8));
    end
    write_register(AddrPllCtrl, 32'h0000_0011 | (fbdiv << 8));
    wait_core_up(what);

    build_frame(24, 8, 4);
    run_frame(what, 12500, complete);
  endtask

  task automatic test_lock_loss();
    int   fbdivs [3] = '{1, 2, 14};
    int   misses;
    int   points;
    logic complete;

    // The window of the atom FIFO's acknowledge. A relock at fbdiv 14 (1.4 GHz) is the control.
    for (int f = 0; f < 3; f++) begin
      misses = 0;
      points = 0;
      for (int parity = 0; parity < 2; parity++) begin
        for (int tenth = 60; tenth <= 70; tenth++) begin
          lock_loss_point(tenth / 10.0, fbdivs[f], parity, complete);
          points++;
          misses += !complete;
        end
      end
      $display("measured: fbdiv %0d, %0d of %0d points from 6.0 to 7.0 ns leave a frame incomplete", fbdivs[f],
               misses, points);
    end

    // Every phase of both FIFOs' handshakes, the force FIFO's core-side request included.
    misses = 0;
    points = 0;
    for (int parity = 0; parity < 2; parity++) begin
      for (int step = 0; step <= 100; step++) begin
        lock_loss_point(step * 0.2, 1, parity, complete);
        points++;
        misses += !complete;
      end
    end
    $display("measured: fbdiv 1, %0d of %0d points from 0 to 20 ns leave a frame incomplete", misses, points);

    // Back at the default dividers after the last point.
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    #30;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    wait_core_up("restart at 1.4 GHz");
    build_frame(24, 8, 4);
    run_frame("frame at 1.4 GHz after the sweep", 2000, complete);
  endtask

  // COUNTERS OF A FRAME WITHOUT OWNED ATOMS
  // Its first feed record is the frame-end record, so COMPUTE_CYCLES runs from that record to the
  // last slice's first partial record and must be a few cycles, not the previous frame's count.
  task automatic test_empty_frame();
    logic [31:0] frame_cycles [2];
    logic [31:0] compute_cycles [2];
    logic [31:0] frame_count [2];
    logic        complete;

    build_frame(64, 40, 4);
    run_frame("frame with 40 owned atoms", 20000, complete);
    read_register(AddrFrameCycles, frame_cycles[0]);
    read_register(AddrComputeCycles, compute_cycles[0]);
    read_register(AddrFrameCount, frame_count[0]);
    $display("measured: 64 atoms, 40 owned: FRAME_CYCLES %0d, COMPUTE_CYCLES %0d", frame_cycles[0],
             compute_cycles[0]);

    build_frame(37, 0, 0);
    run_frame("frame without owned atoms", 20000, complete);
    read_register(AddrFrameCycles, frame_cycles[1]);
    read_register(AddrComputeCycles, compute_cycles[1]);
    read_register(AddrFrameCount, frame_count[1]);
    $display("measured: 37 atoms, none owned: FRAME_CYCLES %0d, COMPUTE_CYCLES %0d", frame_cycles[1],
             compute_cycles[1]);

    if (frame_count[1] !== frame_count[0] + 1) begin
      fail($sformatf("FRAME_COUNT went from %0d to %0d", frame_count[0], frame_count[1]));
    end
    if (frame_cycles[1] == frame_cycles[0]) begin
      fail($sformatf("FRAME_CYCLES still %0d, the first frame's", frame_cycles[0]));
    end
    if (compute_cycles[1] == 0 || compute_cycles[1] > 32 || compute_cycles[1] >= frame_cycles[1]) begin
      fail($sformatf("COMPUTE_CYCLES %0d after the frame without owned atoms, expected 1 to 32 (first frame %0d, FRAME_CYCLES %0d)",
                     compute_cycles[1], compute_cycles[0], frame_cycles[1]));
    end
  endtask

  // DRAIN RATE
  // The force stream is the slowest stage of the drain, so with force_out_ready held high a
  // beat must leave on every fabric edge from the first force beat to the last. A second frame
  // with the sink stalling at random checks the forces only.
  task automatic drain_frame(input string what, output int idle);
    logic complete;
    real  cycles_apart;
    real  ready_share;
    int   unused;

    clear_rate();
    clear_partials();
    run_frame(what, 20000, complete);
    cycles_apart = 0.0;
    ready_share = 0.0;
    unused = 0;
    for (int s = 0; s < 4; s++) begin
      cycles_apart += real'(partial_last[s] - partial_first[s]) / (partial_count[s] - 1) / 4.0;
      ready_share += 100.0 * ready_cycles[s] / (partial_last[s] - partial_first[s]) / 4.0;
      unused += grants_unused[s];
      if (partial_count[s] != expect_force.size()) begin
        fail($sformatf("%s: slice %0d sent %0d partials, expected %0d", what, s, partial_count[s],
                       expect_force.size()));
      end
    end
    $display("measured: %s: %0d force beats in %0d fabric cycles from the first to the last, %0d without a beat, %0d with ready low",
             what, rate_beats, rate_last - rate_first + 1, rate_idle, rate_stalled);
    $display("measured: %s: %0.3f fabric cycles per beat", what,
             real'(rate_last - rate_first) / (rate_beats - 1));
    $display("measured: %s: slice partials %0.3f core cycles apart, partial_ready high in %0.1f %% of the drain, %0d grants without a partial",
             what, cycles_apart, ready_share, unused);
    if (unused != 0) begin
      fail($sformatf("%s: the slices left %0d grants without a partial", what, unused));
    end
    idle = rate_idle;
  endtask

  task automatic test_drain_rate();
    int idle;

    build_frame(1024, 512, 4);
    drain_frame("1024 atoms, ready held high", idle);
    if (idle != 0) begin
      fail($sformatf("1024 atoms, ready held high: %0d fabric cycles without a force beat between the first and the last, expected 0",
                     idle));
    end

    sink_stalls = 1'b1;
    build_frame(1024, 512, 4);
    drain_frame("1024 atoms, ready random", idle);
    sink_stalls = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "apb_reset";
    end
    release_resets();
    wait_core_up("power-up");

    case (test_name)
      "apb_reset": test_apb_reset();
      "lock_loss": test_lock_loss();
      "empty_frame": test_empty_frame();
      "drain_rate": test_drain_rate();
      default: fail($sformatf("no test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("PASS tile_ports_tb %s", test_name);
    end else begin
      $display("FAIL tile_ports_tb %s: %0d errors", test_name, errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL tile_ports_tb %s: watchdog", test_name);
    $finish;
  end

endmodule
