`timescale 1ns/1ps
module tersoff_tile_tb;

  // REGISTER MAP
  localparam logic [11:0] ID_ADDRESS             = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS         = 12'h004;
  localparam logic [11:0] PLL_CTRL_ADDRESS       = 12'h008;
  localparam logic [11:0] FRAME_CYCLES_ADDRESS   = 12'h010;
  localparam logic [11:0] COMPUTE_CYCLES_ADDRESS = 12'h014;
  localparam logic [11:0] FRAME_COUNT_ADDRESS    = 12'h018;
  localparam logic [11:0] TABLE_SELECT_ADDRESS   = 12'h020;
  localparam logic [11:0] TABLE_LO_ADDRESS       = 12'h024;
  localparam logic [11:0] TABLE_HI_ADDRESS       = 12'h028;
  localparam logic [31:0] ID_VALUE               = 32'h5446_0001;
  localparam logic [31:0] PLL_DEFAULT            = 32'h0000_0E10;  // refdiv 1, fbdiv 14, postdiv /1
  localparam int          STATUS_LOCK            = 0;
  localparam int          STATUS_CORE_RESET      = 1;
  localparam int          STATUS_FABRIC_RESET    = 2;
  localparam int          STATUS_FRAME_ERROR     = 3;

  // The PLL locks this many reference cycles after its enable rises.
  localparam int LOCK_CYCLES = 20;

  // TABLES
  localparam int TABLE_WRITES = 1024;  // room for the writes that a case's params count
  localparam int TABLE_CUTOFF = 5;

  // Fabric edges after a reset pin falls from which the stream ports are shut: the fabric reset
  // acts at once, a core reset or loss of lock through a synchronizer.
  localparam int FABRIC_SHUT_EDGES = 1;
  localparam int CORE_SHUT_EDGES   = 3;

  // Fabric edges after the release of a fabric reset alone on which atom_in_ready may rise, one
  // more than the atom FIFO's reopening for the ready flop behind its room flag
  localparam int REOPEN_EDGES_MIN = 11;
  localparam int REOPEN_EDGES_MAX = 13;

  // APB-domain registers and every error answer complete without wait states.
  localparam int AT_ONCE_WAITS = 0;

  // How much shorter FRAME_CYCLES may be than the time from the header at the atom port to the
  // last beat at the force port, with the sink always ready: the two FIFOs' latency.
  localparam realtime FRAME_SLACK = 20.0;

  // Triplet lanes per slice, from the design's own lane-count package. A four-neighbor atom takes a
  // slice 24 lane cycles, and the workload checks the design's throughput against this count.
  localparam int LANES = lane_count_pkg::LANES;
  localparam int ATOM_LANE_CYCLES = 24;
  localparam int SLICES = 4;

  // CLOCKS
  // The reference is the first clock of the design description, so +period_ns sets it, and the
  // core runs at fbdiv times its rate. Where the core clock comes first (+clock=core_clk), the
  // period given is the core's and the reference is made fbdiv times slower.
  realtime ref_period = 10.0;
  realtime fabric_period = 0.8;
  realtime apb_period = 10.0;
  int      feedback_divider = 14;
  logic    fabric_clk = 1'b0;
  logic    fabric_running = 1'b1;
  logic    apb_pclk = 1'b0;
  logic    apb_from_ref = 1'b0;  // the APB clock follows the reference, edge for edge
  localparam realtime APB_PHASE = 0.71;
  logic    pll_ref_clk = 1'b0;

  initial begin
    realtime period;
    string   clock_name;
    if ($value$plusargs("period_ns=%f", period)) begin
      clock_name = "pll_ref_clk";
      void'($value$plusargs("clock=%s", clock_name));
      if (clock_name == "core_clk") begin
        ref_period = period * 14.0;
      end else begin
        ref_period = period;
      end
    end
    fork
      begin
        #0.13;
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = !fabric_clk;
          if (!fabric_clk && !fabric_running) begin
            wait (fabric_running);
          end
        end
      end
      begin
        #APB_PHASE;
        forever begin
          #(apb_period / 2.0);
          apb_pclk = !apb_pclk;
          if (!apb_pclk && apb_from_ref) begin
            @(negedge pll_ref_clk);
            while (apb_from_ref) begin
              @(pll_ref_clk);
              apb_pclk = pll_ref_clk;
            end
            #(APB_PHASE);
          end
        end
      end
      begin
        #2.37;
        forever #(ref_period / 2.0) pll_ref_clk = ~pll_ref_clk;
      end
    join_none
  end

  function automatic realtime core_period();
    return ref_period / feedback_divider;
  endfunction

  // Reference rising edges so far. The update is nonblocking, so a process woken by the same edge
  // reads the count before it.
  int ref_rises = 0;

  always @(posedge pll_ref_clk) begin
    ref_rises <= ref_rises + 1;
  end

  // RESETS AND TEST INPUTS
  // Every reset pin falls just after time zero, so that the reset synchronizers see an edge even
  // where the simulation starts from a random state.
  logic        fabric_rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        apb_presetn = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [39:0] scan_in = '0;

  initial begin
    #0.05;
    fabric_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_rst_n = 1'b0;
  end

  // DESIGN
  logic         atom_in_valid;
  logic [255:0] atom_in_data;
  logic         atom_in_ready;
  logic         force_out_valid;
  logic [255:0] force_out_data;
  logic         force_out_ready;
  logic         ring_in_valid;
  logic [511:0] ring_in_data;
  logic         ring_out_valid;
  logic [511:0] ring_out_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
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
    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .pll_ref_clk     (pll_ref_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // BENCH PARTS
  apb_master u_apb (
    .pclk    (apb_pclk),
    .presetn (apb_presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  atom_source u_source (
    .clk   (fabric_clk),
    .valid (atom_in_valid),
    .data  (atom_in_data),
    .ready (atom_in_ready)
  );

  force_sink u_sink (
    .clk   (fabric_clk),
    .valid (force_out_valid),
    .data  (force_out_data),
    .ready (force_out_ready)
  );

  ring_traffic u_ring (
    .clk        (fabric_clk),
    .ring_rst_n (ring_rst_n),
    .in_valid   (ring_in_valid),
    .in_data    (ring_in_data),
    .out_valid  (ring_out_valid),
    .out_data   (ring_out_data)
  );

  // ERRORS
  int errors = 0;
  int frames_done = 0;  // frames completed since the last core reset

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      errors++;
      $display("ERROR %0.1f ns: %s", $realtime, what);
    end
  endtask

  // FABRIC PORTS
  // Port outputs come from flops on fabric_clk, so they may change only on its rising edge; a change
  // at any other time is a raw or foreign reset reaching the port through logic.
  realtime fabric_edge_at = -1.0;
  int      port_glitches = 0;

  always @(posedge fabric_clk) begin
    fabric_edge_at = $realtime;
  end

  always @(atom_in_ready or force_out_valid or force_out_data or ring_out_valid or ring_out_data) begin
    if ($realtime > 0.0 && $realtime != fabric_edge_at) begin
      port_glitches++;
      if (port_glitches <= 5) begin
        $display("ERROR %0.1f ns: a fabric port output changed away from a fabric_clk edge", $realtime);
      end
    end
  end

  realtime apb_edge_at = -1.0;
  int      apb_glitches = 0;

  always @(posedge apb_pclk) begin
    apb_edge_at = $realtime;
  end

  always @(apb_prdata or apb_pready or apb_pslverr) begin
    if ($realtime > 0.0 && $realtime != apb_edge_at) begin
      apb_glitches++;
      if (apb_glitches <= 5) begin
        $display("ERROR %0.1f ns: an APB output changed away from an apb_pclk edge", $realtime);
      end
    end
  end

  // ATOM PORT AND DRAIN
  // From the edge after a frame's last atom beat up to the edge that takes its last force beat,
  // atom_in_ready must be low, so that no beat is taken there. The force port's done passes one
  // register on its way to the frame gate, so ready is still low on the first edge after the one
  // that takes the last force beat and high on the second, the drained FIFO having room. The
  // monitor follows the frames from their headers at the port and forgets them in a reset. It
  // reads the ports on the rising edge, before the design's flops change.
  int   port_left = 0;          // beats of the frame at the port still to come after its header
  logic port_draining = 1'b0;
  int   drain_edges = 0;        // edges of the drain so far, and those with atom_in_valid high
  int   drain_valid_edges = 0;
  int   drains = 0;
  int   drained_edges = 0;      // the same counts of the last complete drain
  int   drained_valid_edges = 0;
  int   gate_faults = 0;
  int   gate_takes = 0;
  logic took_last_edge = 1'b0;
  int   full_falls = 0;         // ready fell on an edge that took a beat, inside a frame
  int   drained_ago = 0;        // edges since the one that took a frame's last force beat, up to two

  always @(posedge fabric_clk) begin
    if (!fabric_rst_n || !core_rst_n) begin
      port_left = 0;
      port_draining = 1'b0;
      took_last_edge = 1'b0;
      drained_ago = 0;
    end else begin
      // Ready after the drain
      if (drained_ago == 1) begin
        check(!atom_in_ready, "atom_in_ready high on the first edge after a frame's last force beat");
      end else if (drained_ago == 2) begin
        check(atom_in_ready, "atom_in_ready still low on the second edge after a frame's last force beat");
      end
      drained_ago = drained_ago == 1 ? 2 : 0;

      if (port_draining) begin
        drain_edges++;
        drain_valid_edges += int'(atom_in_valid);
        if (atom_in_ready) begin
          gate_faults++;
          gate_takes += int'(atom_in_valid);
          if (gate_takes <= 5 && atom_in_valid) begin
            $display("ERROR %0.1f ns: atom beat taken %0d edges after a frame's last beat, before its last force beat",
                     $realtime, drain_edges);
          end else if (gate_faults - gate_takes <= 5 && !atom_in_valid) begin
            $display("ERROR %0.1f ns: atom_in_ready high %0d edges after a frame's last beat, before its last force beat",
                     $realtime, drain_edges);
          end
        end
      end
      if (port_left > 0 && took_last_edge && !atom_in_ready) begin
        full_falls++;
      end
      took_last_edge = atom_in_valid && atom_in_ready;
      if (took_last_edge && !port_draining) begin
        if (port_left == 0) begin
          port_left = u_source.frame_beats(atom_in_data) - 1;
        end else begin
          port_left--;
          if (port_left == 0) begin
            port_draining = 1'b1;
            drain_edges = 0;
            drain_valid_edges = 0;
          end
        end
      end
      if (force_out_valid && force_out_ready && force_out_data[154] && port_draining) begin
        drains++;
        drained_edges = drain_edges;
        drained_valid_edges = drain_valid_edges;
        port_draining = 1'b0;
        drained_ago = 1;
      end
    end
  end

  // While the logic behind them is in reset, atom_in_ready and force_out_valid stay low. ports_shut
  // checks that on every falling edge; open_watch notes the first falling edge that sees either high.
  logic    ports_shut = 1'b0;
  logic    open_watch = 1'b0;
  realtime first_open = -1.0;
  int      shut_faults = 0;

  always @(negedge fabric_clk) begin
    if (ports_shut && (atom_in_ready || force_out_valid)) begin
      shut_faults++;
      if (shut_faults <= 5) begin
        $display("ERROR %0.1f ns: port open while its logic is in reset (atom_in_ready %0b, force_out_valid %0b)",
                 $realtime, atom_in_ready, force_out_valid);
      end
    end
    if (open_watch && first_open < 0.0 && (atom_in_ready || force_out_valid)) begin
      first_open = $realtime;
    end
  end

  // Shut from the given fabric edge after a reset pin falls.
  task automatic shut_ports_after(input int edges);
    repeat (edges) @(posedge fabric_clk);
    #(fabric_period / 4.0);
    ports_shut = 1'b1;
  endtask

  // Still shut on the first fabric edge after the release, while the reset synchronizer holds.
  task automatic open_ports_after_edge();
    @(posedge fabric_clk);
    #(fabric_period / 4.0);
    ports_shut = 1'b0;
  endtask

  task automatic watch_for_open();
    first_open = -1.0;
    open_watch = 1'b1;
  endtask

  // A status read that still showed the core in reset or unlocked at still_down means it was so a
  // synchronizer's delay earlier (sampled on the setup edge, two or three flops), and the ports must
  // not have opened before that.
  task automatic check_opened_after(input realtime still_down, input string what);
    open_watch = 1'b0;
    if (still_down > 0.0 && first_open >= 0.0) begin
      check(first_open > still_down - 6.0 * apb_period,
            $sformatf("%s: a port opened at %0.1f ns, while status still showed the core down at %0.1f ns",
                      what, first_open, still_down));
    end
  endtask

  // APB
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] value,
                     output logic [31:0] rdata, output logic error, output int waits);
    logic aborted;
    u_apb.access(write, address, value, 1'b0, rdata, error, waits, aborted);
    check(!aborted, $sformatf("APB %s at 0x%03h did not complete", write ? "write" : "read", address));
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb(1'b1, address, value, rdata, error, waits);
    check(!error, $sformatf("write of 0x%08h to 0x%03h got PSLVERR", value, address));
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] value);
    logic error;
    int waits;
    apb(1'b0, address, 32'h0, value, error, waits);
    check(!error, $sformatf("read of 0x%03h got PSLVERR", address));
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] mask,
                             input logic [31:0] expected, input string what);
    logic [31:0] value;
    read_ok(address, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h under mask 0x%08h", what, value,
                    address, expected, mask));
  endtask

  // An access that must end with PSLVERR; at_once also bounds its wait states.
  task automatic access_error(input logic write, input logic [11:0] address, input logic [31:0] value,
                              input logic at_once, input string what);
    logic [31:0] rdata;
    logic error;
    int waits;
    apb(write, address, value, rdata, error, waits);
    check(error, $sformatf("%s: %s at 0x%03h completed without PSLVERR", what,
                           write ? "write" : "read", address));
    if (at_once) begin
      check(waits <= AT_ONCE_WAITS, $sformatf("%s: PSLVERR after %0d wait states, not at once", what, waits));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(STATUS_ADDRESS, status);
  endtask

  // Polls STATUS until the PLL is locked and neither the core nor the fabric is in reset.
  // still_down is the completion time of the last read that showed otherwise.
  task automatic wait_core_up(input realtime limit, output realtime still_down);
    logic [31:0] status;
    realtime     start;
    start = $realtime;
    still_down = -1.0;
    forever begin
      read_status(status);
      if (status[STATUS_LOCK] && !status[STATUS_CORE_RESET] && !status[STATUS_FABRIC_RESET]) begin
        break;
      end
      still_down = $realtime;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("the core did not come up within %0.1f ns (STATUS 0x%08h)", limit, status));
        break;
      end
      repeat (4) @(posedge apb_pclk);
    end
  endtask

  // The core leaves reset 16 core cycles after its synchronized lock, and the lock takes at least
  // two core edges through its synchronizer. STATUS is read back to back, so each flag is seen
  // within an access (two APB cycles) of its change.
  localparam int CORE_HOLD_CYCLES = 16;
  localparam int LOCK_SYNC_CYCLES = 2;

  task automatic check_reset_hold(input realtime limit);
    logic [31:0] status;
    realtime     start;
    realtime     locked_at;
    realtime     up_at;
    start = $realtime;
    locked_at = -1.0;
    up_at = -1.0;
    while (up_at < 0.0 && $realtime - start < limit) begin
      read_status(status);
      if (status[STATUS_LOCK] && locked_at < 0.0) begin
        locked_at = $realtime;
      end
      if (status[STATUS_LOCK] && !status[STATUS_CORE_RESET]) begin
        up_at = $realtime;
      end
    end
    check(up_at >= 0.0, "the core did not come up after the PLL was enabled");
    $display("%0.1f ns: lock seen at %0.1f ns, core up at %0.1f ns, %0.1f core cycles later", $realtime,
             locked_at, up_at, (up_at - locked_at) / core_period());
    check(up_at - locked_at >= (CORE_HOLD_CYCLES + LOCK_SYNC_CYCLES) * core_period() - 2.0 * apb_period,
          $sformatf("the core left reset %0.1f ns after the lock showed, %0d core cycles are %0.1f ns",
                    up_at - locked_at, CORE_HOLD_CYCLES, CORE_HOLD_CYCLES * core_period()));
  endtask

  // PLL
  // Disable, write the dividers, enable, and wait for the core to come up again.
  task automatic pll_relock(input logic [5:0] divider);
    realtime     still_down;
    logic [31:0] control;
    logic [31:0] present;
    read_ok(PLL_CTRL_ADDRESS, present);
    write_ok(PLL_CTRL_ADDRESS, present & ~32'h1);
    control = {14'h0, 2'b00, 2'b00, divider, 4'd1, 3'b000, 1'b0};
    write_ok(PLL_CTRL_ADDRESS, control);
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, control, "PLL_CTRL with new dividers, disabled");
    write_ok(PLL_CTRL_ADDRESS, control | 32'h1);
    feedback_divider = divider;
    frames_done = 0;
    check_reset_hold(50000.0);
    wait_core_up(50000.0, still_down);
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, control | 32'h1, "PLL_CTRL with new dividers, enabled");
  endtask

  // TABLE LOAD
  // Every case carries the same table writes, {table, entry, data} in load order.
  logic [73:0] tables [TABLE_WRITES];
  int          table_writes = 0;
  logic [63:0] cutoff_entry = '0;
  logic [10:0] last_select = '0;
  logic [31:0] last_low = '0;

  task automatic write_table(input int table_number, input int entry, input logic [63:0] value);
    last_select = {table_number[2:0], 1'b0, entry[6:0]};
    last_low = value[31:0];
    write_ok(TABLE_SELECT_ADDRESS, {21'h0, last_select});
    write_ok(TABLE_LO_ADDRESS, last_low);
    write_ok(TABLE_HI_ADDRESS, value[63:32]);
  endtask

  // The load is some 1,600 APB writes, each a handshake with the core. To keep the simulation
  // short the core runs at the reference rate meanwhile (fbdiv 1), the APB clock follows the
  // reference edge for edge, as a board's one 100 MHz clock would, and the idle fabric clock is
  // stopped; then each comes back at its own rate and phase. The tables have no reset and stay
  // through the two relocks.
  localparam logic [5:0] LOAD_DIVIDER = 6'd1;

  task automatic load_tables();
    int          divider;
    int          writes;
    logic [31:0] params [16];
    divider = feedback_divider;
    @(negedge fabric_clk);
    fabric_running = 1'b0;
    pll_relock(LOAD_DIVIDER);
    apb_from_ref = 1'b1;
    for (int i = 0; i < 16; i++) begin
      params[i] = '0;
    end
    $readmemh(case_file("small", "params"), params);
    writes = int'(params[0]);
    check(writes > 0 && writes <= TABLE_WRITES, $sformatf("%0d table writes in params", writes));
    for (int i = 0; i < TABLE_WRITES; i++) begin
      tables[i] = '0;
    end
    $readmemh(case_file("small", "tables"), tables, 0, writes - 1);
    table_writes = writes;
    for (int i = 0; i < writes; i++) begin
      write_table(int'(tables[i][73:71]), int'(tables[i][70:64]), tables[i][63:0]);
      if (tables[i][73:64] == {3'(TABLE_CUTOFF), 7'd0}) begin
        cutoff_entry = tables[i][63:0];
      end
    end
    check(cutoff_entry != '0, "no cutoff among the table writes");
    apb_from_ref = 1'b0;
    fabric_running = 1'b1;
    pll_relock(6'(divider));
  endtask

  // CASES
  function automatic string case_file(input string name, input string kind);
    return {"tests/cases/", name, "/", kind, ".hex"};
  endfunction

  typedef struct {
    string       name;
    int          source_first;
    int          source_end;
    int          sink_first;
    int          atoms;
    int          owned;
    logic        error;
  } frame_t;

  // A case holds one or more frames; params gives the beats of each.
  frame_t loaded [$];

  task automatic prepare_case(input string name, output int first_frame, output int frames);
    logic [31:0] params [16];
    int          source_first;
    int          sink_first;
    int          source_at;
    int          sink_at;
    frame_t      frame;
    for (int i = 0; i < 16; i++) begin
      params[i] = '0;
    end
    $readmemh(case_file(name, "params"), params);
    frames = int'(params[1]);
    check(frames >= 1 && frames <= 7, $sformatf("%s: %0d frames in params", name, frames));
    u_source.append(case_file(name, "frame"), int'(params[2]), source_first);
    u_sink.append(case_file(name, "expected"), int'(params[3]), sink_first);
    first_frame = loaded.size();
    source_at = source_first;
    sink_at = sink_first;
    for (int f = 0; f < frames; f++) begin
      frame.name = frames == 1 ? name : $sformatf("%s frame %0d", name, f);
      frame.source_first = source_at;
      frame.source_end = source_at + int'(params[4 + 2 * f]);
      frame.sink_first = sink_at;
      frame.atoms = int'(params[5 + 2 * f]);
      frame.owned = int'(u_source.beats[source_at][26:16]);
      frame.error = u_sink.error_seen(sink_at, sink_at + frame.atoms);
      check(u_source.frame_beats(u_source.beats[source_at]) == frame.source_end - frame.source_first,
            $sformatf("%s: header and params disagree on the frame's length", frame.name));
      check(int'(u_source.beats[source_at][10:0]) == frame.atoms,
            $sformatf("%s: header and params disagree on the atom count", frame.name));
      loaded.push_back(frame);
      source_at = frame.source_end;
      sink_at += frame.atoms;
    end
  endtask

  task automatic prepare(input string name, output frame_t frame);
    int first_frame;
    int frames;
    prepare_case(name, first_frame, frames);
    frame = loaded[first_frame];
  endtask

  // The first frame of a case alone
  task automatic prepare_first(input string name, output frame_t frame);
    prepare(name, frame);
    u_sink.count = frame.sink_first + frame.atoms;
  endtask

  // The same atoms with every force zero, for a frame sent with the cutoff at zero.
  task automatic prepare_zero(input string name, output frame_t frame);
    logic [255:0] beat;
    int           sink_end;
    prepare(name, frame);
    frame.name = {name, " at zero cutoff"};
    sink_end = frame.sink_first + frame.atoms;
    check(!frame.error, {name, ": a frame with errors cannot stand for zero forces"});
    for (int a = frame.sink_first; a < sink_end; a++) begin
      beat = u_sink.expected[a];
      beat[143:0] = '0;
      u_sink.expected[a] = beat;
    end
  endtask

  task automatic idle_parts();
    check(!u_source.busy, "the atom source is still busy");
    check(u_sink.received == u_sink.count,
          $sformatf("%0d force beats still expected", u_sink.count - u_sink.received));
    u_source.clear();
    u_sink.clear();
    loaded.delete();
  endtask

  task automatic send(input frame_t frame, input logic at_once);
    fork
      u_source.send(frame.source_first, frame.source_end, at_once);
    join_none
    #0;
  endtask

  task automatic wait_received(input int target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (u_sink.received < target) begin
      @(negedge fabric_clk);
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("%s: %0d of %0d force beats after %0.1f ns", what,
                              u_sink.received, target, limit));
        break;
      end
    end
  endtask

  task automatic wait_sent(input int target, input realtime limit, input string what);
    realtime start;
    start = $realtime;
    while (u_source.position < target) begin
      @(negedge fabric_clk);
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("%s: %0d atom beats taken of %0d after %0.1f ns", what,
                              u_source.position, target, limit));
        break;
      end
    end
  endtask

  // Longer in proportion where the core runs slower than its own rate
  function automatic realtime frame_limit(input frame_t frame);
    return (2000.0 + 10.0 * frame.atoms) * (feedback_divider < 14 ? 14.0 / feedback_divider : 1.0);
  endfunction

  // Checks the counters of a frame that has just drained. The frame's cycle count, at the core
  // period, lies within the time from its header at the atom port to its last beat at the force
  // port, less what the two FIFOs hold.
  task automatic finish_frame(input frame_t frame, input realtime slack, output logic [31:0] frame_cycles,
                              output logic [31:0] compute_cycles);
    logic [31:0] status;
    realtime     elapsed;
    realtime     counted;
    wait_received(frame.sink_first + frame.atoms, frame_limit(frame), frame.name);
    frames_done++;
    read_expect(FRAME_COUNT_ADDRESS, 32'hffff_ffff, frames_done, {frame.name, ": FRAME_COUNT"});
    read_ok(FRAME_CYCLES_ADDRESS, frame_cycles);
    read_ok(COMPUTE_CYCLES_ADDRESS, compute_cycles);
    read_status(status);
    check(status[STATUS_FRAME_ERROR] == frame.error,
          $sformatf("%s: STATUS frame error %0b, the force beats say %0b", frame.name,
                    status[STATUS_FRAME_ERROR], frame.error));
    elapsed = u_sink.last_at - u_source.taken_at[frame.source_first];
    counted = frame_cycles * core_period();
    check(compute_cycles > 0 && compute_cycles <= frame_cycles,
          $sformatf("%s: COMPUTE_CYCLES %0d against FRAME_CYCLES %0d", frame.name, compute_cycles,
                    frame_cycles));
    check(counted <= elapsed + 2.0 && counted >= elapsed - slack,
          $sformatf("%s: FRAME_CYCLES %0d is %0.1f ns at the core period; header to last beat took %0.1f ns",
                    frame.name, frame_cycles, counted, elapsed));
    $display("%0.1f ns: %s: %0d atoms, %0d owned, error %0b, FRAME_CYCLES %0d (%0.1f ns inside the port times), COMPUTE_CYCLES %0d",
             $realtime, frame.name, frame.atoms, frame.owned, frame.error, frame_cycles, elapsed - counted,
             compute_cycles);
  endtask

  task automatic run_case(input string name, output frame_t frame, output logic [31:0] frame_cycles,
                          output logic [31:0] compute_cycles);
    idle_parts();
    prepare(name, frame);
    send(frame, 1'b0);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
  endtask

  // Every frame of a case in turn, each sent once the one before has drained and been checked.
  task automatic run_frames(input string name, input realtime slack);
    int          first_frame;
    int          frames;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    idle_parts();
    prepare_case(name, first_frame, frames);
    for (int f = first_frame; f < first_frame + frames; f++) begin
      send(loaded[f], 1'b0);
      finish_frame(loaded[f], slack, frame_cycles, compute_cycles);
    end
  endtask

  // START-UP
  task automatic start_up(input logic hold_core);
    realtime still_down;
    repeat (2) @(posedge fabric_clk);
    #(fabric_period / 4.0);
    u_sink.armed = 1'b1;
    #37.3;
    apb_presetn = 1'b1;
    #3.3;
    ring_rst_n = 1'b1;
    #2.1;
    fabric_rst_n = 1'b1;
    repeat (4) @(posedge apb_pclk);
    if (!hold_core) begin
      #5.7;
      core_rst_n = 1'b1;
      wait_core_up(50000.0, still_down);
      read_expect(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID");
      read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, PLL_DEFAULT | 32'h1, "PLL_CTRL after start-up");
    end
  endtask

  // WORKLOAD
  localparam int SUSTAINED_FRAMES = 5;

  // Aligned sends
  // A slice starts its first block on a boundary of its free-running four-cycle tick, so
  // COMPUTE_CYCLES moves with the tick's phase at the first feed record. The compute phase starts
  // once the whole frame is in, so the last beat is held back with the fabric clock stopped, and
  // the clock starts again a chosen number of core periods after a reference edge. Core edges are
  // locked to the reference, so the first record then falls at a known phase of the slices' atom
  // period. The header goes the same way with no shift, so the whole load repeats exactly.
  localparam realtime HOLD_NS = 40.0;  // the atom FIFO empties into the core meanwhile

  // Core rising edges lie half a core period after each reference edge, and the fabric period is
  // 1.12 core periods, so with this lead every fabric edge keeps 0.02 core periods (14 ps) or more
  // away from a core rising edge.
  localparam real EDGE_LEAD = 1.52;  // core periods

  // Reference cycles between restart points, a whole number of the lanes' atom periods
  function automatic int align_refs();
    int refs;
    refs = 1;
    while ((refs * feedback_divider) % (ATOM_LANE_CYCLES / LANES) != 0) begin
      refs++;
    end
    return refs;
  endfunction

  task automatic restart_fabric(input int shift);
    realtime stopped_at;
    @(negedge fabric_clk);
    fabric_running = 1'b0;
    @(negedge fabric_clk);
    stopped_at = $realtime;
    do begin
      @(posedge pll_ref_clk);
    end while (ref_rises % align_refs() != 0 || $realtime < stopped_at + HOLD_NS);
    #((shift + EDGE_LEAD) * core_period() - fabric_period / 2.0);
    fabric_running = 1'b1;
  endtask

  // The frame's first feed record falls shift core cycles after that of the same frame at shift 0.
  task automatic send_aligned(input frame_t frame, input int shift);
    restart_fabric(0);
    fork
      u_source.send(frame.source_first, frame.source_end - 1, 1'b0);
    join_none
    #0;
    wait (!u_source.busy);
    restart_fabric(shift);
    fork
      u_source.send(frame.source_end - 1, frame.source_end, 1'b0);
    join_none
    #0;
  endtask

  function automatic real slope(input frame_t small_frame, input frame_t large_frame,
                                input logic [31:0] small_compute, input logic [31:0] large_compute);
    if (large_frame.owned <= small_frame.owned) begin
      return 0.0;
    end
    return real'(int'(large_compute) - int'(small_compute)) / real'(large_frame.owned - small_frame.owned);
  endfunction

  // At the same shift the two frames' first records still fall a cycle apart in the tick, which
  // moves the slope by up to 0.26%. Shifts over a whole tick period give each frame every phase
  // once, so the mean slope has no share of the phase.
  localparam int FIGURE_SHIFTS = 4;

  // Both frames of the slope at the same shift
  task automatic workload_pair(input int shift, output frame_t small_frame, output frame_t large_frame,
                               output logic [31:0] small_frame_cycles, output logic [31:0] small_compute,
                               output logic [31:0] large_frame_cycles, output logic [31:0] large_compute);
    idle_parts();
    prepare("workload_256", small_frame);
    prepare("workload_512", large_frame);
    send_aligned(small_frame, shift);
    finish_frame(small_frame, FRAME_SLACK, small_frame_cycles, small_compute);
    send_aligned(large_frame, shift);
    finish_frame(large_frame, FRAME_SLACK, large_frame_cycles, large_compute);
  endtask

  // Two frame sizes from the same tables. The larger frame is the smaller one with four-neighbor
  // atoms added, so the slope of COMPUTE_CYCLES over the owned atoms is their time, with the
  // pipeline's fill and drain cancelled.
  task automatic test_workload();
    frame_t      small_frame;
    frame_t      large_frame;
    logic [31:0] small_frame_cycles;
    logic [31:0] small_compute;
    logic [31:0] large_frame_cycles;
    logic [31:0] large_compute;
    real         per_atom;
    real         frame_per_atom;
    real         lane_rate;
    frame_t      frames [SUSTAINED_FRAMES];
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    int          first_beat;
    int          last_beat;
    int          burst_cycles;
    load_tables();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    per_atom = 0.0;
    for (int shift = 0; shift < FIGURE_SHIFTS; shift++) begin
      workload_pair(shift, small_frame, large_frame, small_frame_cycles, small_compute, large_frame_cycles,
                    large_compute);
      per_atom += slope(small_frame, large_frame, small_compute, large_compute) / FIGURE_SHIFTS;
    end

    // The large frame's atom beats, from the first to the last, with the source holding valid high
    first_beat = large_frame.source_first + 1;
    last_beat = large_frame.source_first + (large_frame.atoms + 1) / 2;
    burst_cycles = int'((u_source.taken_at[last_beat] - u_source.taken_at[first_beat]) / fabric_period) + 1;
    $display("FIGURE atom_beats_per_cycle %0.3f", real'(last_beat - first_beat + 1) / real'(burst_cycles));
    check(burst_cycles == last_beat - first_beat + 1,
          $sformatf("%0d atom beats took %0d fabric cycles at the atom port", last_beat - first_beat + 1,
                    burst_cycles));

    // Sustained: the large frame again, back to back. The power analysis takes its activity from
    // all of these frames, and the core then spends more of the run at its own period than at
    // the reference rate of the table load.
    idle_parts();
    for (int f = 0; f < SUSTAINED_FRAMES; f++) begin
      prepare("workload_512", frames[f]);
    end
    fork
      u_source.send(frames[0].source_first, frames[SUSTAINED_FRAMES-1].source_end, 1'b0);
    join_none
    for (int f = 0; f < SUSTAINED_FRAMES - 1; f++) begin
      wait_received(frames[f].sink_first + frames[f].atoms, frame_limit(frames[f]), frames[f].name);
      frames_done++;
    end
    finish_frame(frames[SUSTAINED_FRAMES-1], FRAME_SLACK, frame_cycles, compute_cycles);
    check(compute_cycles * 50 >= large_compute * 49 && compute_cycles * 50 <= large_compute * 51,
          $sformatf("COMPUTE_CYCLES %0d for the repeated large frame, %0d the first time", compute_cycles,
                    large_compute));
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    check(large_frame.owned > small_frame.owned, "workload frames of equal size");
    if (large_frame.owned > small_frame.owned) begin
      // FRAME_CYCLES of an aligned send includes the stopped fabric clock, so this figure takes the
      // last sustained frame.
      frame_per_atom = real'(frame_cycles) / real'(large_frame.owned);
      $display("FIGURE cycles_per_atom %0.3f", per_atom);
      $display("FIGURE frame_cycles_per_atom %0.3f", frame_per_atom);
      lane_rate = real'(ATOM_LANE_CYCLES) / real'(SLICES * LANES);
      check(per_atom > 0.9 * lane_rate && per_atom < 1.1 * lane_rate,
            $sformatf("%0.3f core cycles per atom, where %0d lanes a slice give %0.1f", per_atom, LANES,
                      lane_rate));
    end
  endtask

  // PHASE
  // The workload frames with their first feed records stepped one core cycle at a time over a whole
  // atom period of the lanes, which holds whole tick periods. A shift of an atom period gives the
  // same phase as no shift, so the figure at each shift takes the shifts after it cyclically.
  // Every shift must give the same figure, and FRAME_CYCLES less COMPUTE_CYCLES, from the header
  // to the first record and from the last force-bank write to the last beat, must grow by one a
  // shift.
  localparam real PHASE_TOLERANCE = 0.001;

  task automatic test_phase();
    frame_t      small_frame;
    frame_t      large_frame;
    logic [31:0] small_frame_cycles;
    logic [31:0] small_compute;
    logic [31:0] large_frame_cycles;
    logic [31:0] large_compute;
    int          small_lead;
    int          large_lead;
    int          small_base;
    int          large_base;
    real         single [ATOM_LANE_CYCLES];
    real         per_atom;
    real         lowest;
    real         highest;
    int          shifts;
    load_tables();
    shifts = ATOM_LANE_CYCLES / LANES;
    $display("%0.1f ns: %0d shifts, restarts every %0d reference cycles, figure over %0d shifts", $realtime,
             shifts, align_refs(), FIGURE_SHIFTS);
    for (int shift = 0; shift < shifts; shift++) begin
      workload_pair(shift, small_frame, large_frame, small_frame_cycles, small_compute, large_frame_cycles,
                    large_compute);
      single[shift] = slope(small_frame, large_frame, small_compute, large_compute);
      small_lead = int'(small_frame_cycles) - int'(small_compute);
      large_lead = int'(large_frame_cycles) - int'(large_compute);
      if (shift == 0) begin
        small_base = small_lead;
        large_base = large_lead;
      end
      $display("PHASE shift %2d: COMPUTE_CYCLES %0d %0d, FRAME_CYCLES %0d %0d, difference %0d %0d, slope %0.4f",
               shift, small_compute, large_compute, small_frame_cycles, large_frame_cycles, small_lead,
               large_lead, single[shift]);
      check(small_lead == small_base + shift && large_lead == large_base + shift,
            $sformatf("shift %0d: FRAME_CYCLES less COMPUTE_CYCLES %0d and %0d, %0d and %0d at no shift",
                      shift, small_lead, large_lead, small_base, large_base));
    end
    for (int shift = 0; shift < shifts; shift++) begin
      per_atom = 0.0;
      for (int s = 0; s < FIGURE_SHIFTS; s++) begin
        per_atom += single[(shift + s) % shifts] / FIGURE_SHIFTS;
      end
      $display("PHASE shift %2d: cycles_per_atom %0.4f", shift, per_atom);
      if (shift == 0 || per_atom < lowest) begin
        lowest = per_atom;
      end
      if (shift == 0 || per_atom > highest) begin
        highest = per_atom;
      end
    end
    check(lowest > 0.0 && highest - lowest <= PHASE_TOLERANCE * lowest,
          $sformatf("cycles_per_atom from %0.4f to %0.4f over %0d shifts, more than %0.1f%% apart", lowest,
                    highest, shifts, 100.0 * PHASE_TOLERANCE));
    $display("%0.1f ns: cycles_per_atom from %0.4f to %0.4f over %0d shifts", $realtime, lowest, highest, shifts);
  endtask

  // SMALL CASES
  // The two-body force alone, error flags and dropped entries, bond-order results staged while
  // the force block two centers back still reads, back-to-back frames, and table writes that must
  // reach the slices before the next frame's first feed record.
  task automatic test_cases();
    frame_t      frame;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    load_tables();
    run_frames("pair_only", FRAME_SLACK);
    run_frames("small", FRAME_SLACK);
    run_frames("edges", FRAME_SLACK);
    run_frames("dense", FRAME_SLACK);
    run_frames("staging", FRAME_SLACK);

    // Next header in the cycle after the last beat, and held through the drain
    header_behind("small", "pair_only", 100);
    header_behind("clustered", "small", 25);

    // Cutoff of zero written just before a frame, then restored just before the next
    idle_parts();
    prepare_zero("small", frame);
    write_table(TABLE_CUTOFF, 0, 64'h0);
    send(frame, 1'b0);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
    idle_parts();
    prepare("small", frame);
    write_table(TABLE_CUTOFF, 0, cutoff_entry);
    send(frame, 1'b0);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
  endtask

  // Two frames as one stream: the source offers the second header in the cycle after the first
  // frame's last beat and holds it there, valid high, until the first frame has drained. The sink
  // takes force beats of the first frame at ready_percent.
  task automatic header_behind(input string first_name, input string next_name, input int ready_percent);
    frame_t      frame;
    frame_t      next;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    int          drains_before;
    idle_parts();
    prepare(first_name, frame);
    prepare(next_name, next);
    drains_before = drains;
    u_sink.ready_percent = ready_percent;
    fork
      u_source.send(frame.source_first, next.source_end, 1'b0);
    join_none
    #0;
    wait_received(frame.sink_first + frame.atoms, frame_limit(frame), frame.name);
    u_sink.ready_percent = 100;
    frames_done++;
    check(drains == drains_before + 1 && drained_edges >= frame.atoms && drained_valid_edges == drained_edges,
          $sformatf("%s: the next header was offered on %0d of the %0d edges of its drain", frame.name,
                    drained_valid_edges, drained_edges));
    $display("%0.1f ns: %s drained over %0d edges with the next header offered on each", $realtime,
             frame.name, drained_edges);
    finish_frame(next, FRAME_SLACK, frame_cycles, compute_cycles);
  endtask

  // CLUSTERED NEIGHBORS
  // Every record of a center comes from one position SRAM.
  task automatic test_clustered();
    load_tables();
    run_frames("clustered", FRAME_SLACK);
  endtask

  // BACK-PRESSURE AND GAPS
  localparam int LIST_PATTERNS = 6;
  localparam int SLOW_CORE_SLACK = 28;  // core periods, FRAME_SLACK at the core's own rate

  task automatic test_stalls();
    int falls;
    load_tables();
    u_source.gap_percent = 30;
    u_sink.ready_percent = 40;
    run_frames("small", 400.0);
    run_frames("edges", 400.0);
    u_source.gap_percent = 70;
    u_sink.ready_percent = 10;
    run_frames("pair_only", 1000.0);
    run_frames("clustered", 1000.0);
    u_source.gap_percent = 0;
    u_sink.ready_percent = 100;

    // List beats against a full atom FIFO, the source holding valid high or dropping it in every
    // gap_period-th cycle, so that the edges on which ready falls meet taken beats at changing
    // phases. A fall counts when ready is low on the edge after one that took a beat.
    for (int pattern = 0; pattern < LIST_PATTERNS; pattern++) begin
      falls = full_falls;
      u_source.gap_period = pattern == 0 ? 0 : pattern + 2;
      u_source.gap_phase = pattern % 2;
      run_frames("dense", FRAME_SLACK);
      $display("%0.1f ns: valid low every %0d cycles: ready fell after %0d taken beats", $realtime,
               u_source.gap_period, full_falls - falls);
      check(full_falls > falls, $sformatf("valid low every %0d cycles: ready never fell after a taken beat",
                                          u_source.gap_period));
    end
    u_source.gap_period = 0;

    // The core at the reference rate, 14 times slower, with some of the same valid patterns. The
    // atom FIFO then fills in the atom beats too, and its reader frees an entry only every 12.5
    // fabric cycles, so a beat written past the reserve overwrites one not yet read.
    pll_relock(LOAD_DIVIDER);
    for (int pattern = 0; pattern < LIST_PATTERNS; pattern += 2) begin
      falls = full_falls;
      u_source.gap_period = pattern == 0 ? 0 : pattern + 2;
      u_source.gap_phase = pattern % 2;
      run_frames("small", SLOW_CORE_SLACK * core_period());
      $display("%0.1f ns: core at the reference rate, valid low every %0d cycles: ready fell after %0d taken beats",
               $realtime, u_source.gap_period, full_falls - falls);
      check(full_falls > falls, $sformatf("core at the reference rate, valid low every %0d cycles: ready never fell after a taken beat",
                                          u_source.gap_period));
    end
    u_source.gap_period = 0;
    pll_relock(6'd14);
  endtask

  // FABRIC AND RING RESETS
  // An eighth of a cycle after a rising edge that took an atom beat
  localparam int TAKE_LIMIT = 1000;  // fabric cycles

  task automatic wait_take();
    int cycles;
    cycles = 0;
    do begin
      @(posedge fabric_clk);
      #(fabric_period / 8.0);
      cycles++;
    end while (!took_last_edge && cycles < TAKE_LIMIT);
    check(took_last_edge, $sformatf("no atom beat taken in %0d fabric cycles", TAKE_LIMIT));
  endtask

  // The source stops and the ports shut, and the frame is to be sent again from its header.
  task automatic drop_frame(input frame_t frame, input int shut_edges);
    u_source.stop = 1'b1;
    u_sink.hold_check = 1'b0;
    shut_ports_after(shut_edges);
    wait (!u_source.busy);
    u_source.stop = 1'b0;
    u_sink.restart(frame.sink_first);
  endtask

  // A fabric reset aborts the frame wherever it stands; the source starts again with the header
  // on the first fabric cycle after the release, and the frame must then come out exact. The
  // frame counters, tables and PLL are kept, and ring beats are checked throughout. The pin
  // falls at a random point of a cycle, or with after_take just after an edge that took a beat.
  task automatic fabric_reset_pulse(input frame_t frame, input int cycles, input logic read_flag,
                                    input logic after_take);
    logic [31:0] status;
    realtime     released_at;
    if (after_take) begin
      wait_take();
    end else begin
      #(fabric_period * ($urandom_range(99) / 100.0));
    end
    fabric_rst_n = 1'b0;
    drop_frame(frame, FABRIC_SHUT_EDGES);
    if (read_flag) begin
      repeat (4) @(posedge apb_pclk);
      read_status(status);
      check(status[STATUS_FABRIC_RESET] && status[STATUS_LOCK] && !status[STATUS_CORE_RESET],
            $sformatf("STATUS 0x%08h during a fabric reset", status));
      read_expect(FRAME_COUNT_ADDRESS, 32'hffff_ffff, frames_done, "FRAME_COUNT during a fabric reset");
    end
    repeat (cycles) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    released_at = $realtime;
    send(frame, 1'b1);
    watch_for_open();
    open_ports_after_edge();
    u_sink.hold_check = 1'b1;
    check_reopen(released_at);
  endtask

  // The atom port reopens a fixed number of edges after the release. The release falls on a
  // falling edge, so the falling edge that first sees ready high is that many cycles later.
  task automatic check_reopen(input realtime released_at);
    while (first_open < 0.0 && $realtime < released_at + 4.0 * REOPEN_EDGES_MAX * fabric_period) begin
      @(negedge fabric_clk);
    end
    open_watch = 1'b0;
    check(first_open >= released_at + (REOPEN_EDGES_MIN - 0.5) * fabric_period
          && first_open <= released_at + (REOPEN_EDGES_MAX + 0.5) * fabric_period,
          $sformatf("atom_in_ready rose on fabric edge %0.1f after the fabric reset, not %0d to %0d",
                    (first_open - released_at) / fabric_period, REOPEN_EDGES_MIN, REOPEN_EDGES_MAX));
  endtask

  // Short pulses in the compute phase, timed from the frame's last atom beat. Their offsets span
  // a slice's atom period, 24 / LANES core cycles, and at least one step more.
  localparam realtime SHORT_PULSE_AT   = 200.0;
  localparam realtime SHORT_PULSE_STEP = 0.9;

  function automatic int short_pulses();
    return int'($ceil(real'(ATOM_LANE_CYCLES / LANES) * core_period() / SHORT_PULSE_STEP)) + 2;
  endfunction

  task automatic test_fabric_reset();
    frame_t      frame;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    int          drained;
    load_tables();

    // Load: after 100 beats, just after a take
    idle_parts();
    prepare("workload_512", frame);
    send(frame, 1'b0);
    wait_sent(frame.source_first + 100, 1000.0, "load before the fabric reset");
    fabric_reset_pulse(frame, 20, 1'b1, 1'b1);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // List beats against a full atom FIFO, just after a take
    idle_parts();
    prepare_first("dense", frame);
    send(frame, 1'b0);
    wait_sent(frame.source_end - 12, 1000.0, "list beats before the fabric reset");
    fabric_reset_pulse(frame, 5, 1'b0, 1'b1);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // Compute: all beats in, no force beat out yet
    idle_parts();
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait (!u_source.busy);
    #30.0;
    check(u_sink.received == frame.sink_first, "force beats before the compute-phase reset");
    fabric_reset_pulse(frame, 8, 1'b0, 1'b0);
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // Drain: half the force beats out, the sink stalling
    idle_parts();
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait_received(frame.sink_first + frame.atoms / 2, frame_limit(frame), "drain before the fabric reset");
    u_sink.ready_percent = 30;
    repeat (10) @(posedge fabric_clk);
    fabric_reset_pulse(frame, 3, 1'b0, 1'b0);
    u_sink.ready_percent = 100;
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // Ring reset alone during a drain; the frame goes on untouched. Every cycle around the
    // release offers a beat.
    idle_parts();
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait_received(frame.sink_first + frame.atoms / 4, frame_limit(frame), "drain before the ring reset");
    #(fabric_period * ($urandom_range(99) / 100.0));
    ring_rst_n = 1'b0;
    drained = u_sink.received;
    repeat (12) @(posedge fabric_clk);
    check(u_sink.received > drained, "the force stream stopped during a ring reset");
    @(negedge fabric_clk);
    u_ring.valid_percent = 100;
    #(fabric_period / 4.0);
    ring_rst_n = 1'b1;
    repeat (6) @(negedge fabric_clk);
    u_ring.valid_percent = 70;
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
    $display("%0.1f ns: ring beats passed %0d, dropped in ring resets %0d", $realtime, u_ring.passed,
             u_ring.dropped);

    // Compute, short pulses
    // A pulse that ends on the falling edge after the next rising one holds the slices for only two
    // to four core cycles, so a slice can leave its reset in the middle of an atom's index fetch.
    // The pulses step through an atom's period, and every frame sent again after one must come out
    // exact.
    $display("%0.1f ns: %0d short pulses %0.1f ns apart", $realtime, short_pulses(), SHORT_PULSE_STEP);
    for (int p = 0; p < short_pulses(); p++) begin
      idle_parts();
      prepare("workload_256", frame);
      send(frame, 1'b0);
      wait (!u_source.busy);
      #(SHORT_PULSE_AT + p * SHORT_PULSE_STEP);
      fabric_reset_pulse(frame, 0, 1'b0, 1'b0);
      finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

      // A frame that did not drain keeps the atom port shut.
      if (errors + u_sink.errors != 0) begin
        break;
      end
    end
  endtask

  // TABLE WRITES AND FABRIC RESETS
  // A table write that PREADY has acknowledged reaches all four slices, whatever fabric reset
  // follows it. Each round writes a stale value into one entry of every table, writes the entry
  // back with a fabric reset close by, and then sends the small frame, whose owned atoms lie on all
  // four slices, so a slice left with a stale entry gives wrong forces.
  localparam int ABORT_CYCLES      = 2;    // fabric cycles of each abort pulse
  localparam int BANK_CLEAR_CYCLES = 256;  // core cycles of the slices' bank clear after a reset
  localparam int CLEAR_ABORTS      = 12;
  localparam int CLEAR_ABORT_STEP  = 16;   // core cycles
  localparam int WINDOW_LIMIT      = 100;  // core cycles
  localparam realtime SETUP_WINDOW = 0.02;

  // The entries under test: CUTOFF, which every pair reads, and in T0 to T3 and G the entry that
  // the small frame reads most (T0 and T1 86, the u and a rows of distance step 22, T2 1, T3 2 and
  // G 10). The stale value clears CUTOFF and inverts the others' high word, their value.
  localparam int ROUND_ENTRIES = 6;

  function automatic logic [9:0] round_entry(input int n);
    case (n)
      0:       return {3'(TABLE_CUTOFF), 7'd0};
      1:       return {3'd0, 7'd86};
      2:       return {3'd1, 7'd86};
      3:       return {3'd2, 7'd1};
      4:       return {3'd3, 7'd2};
      default: return {3'd4, 7'd10};
    endcase
  endfunction

  function automatic string entry_name(input int n);
    logic [9:0] entry;
    entry = round_entry(n);
    if (entry[9:7] == 3'(TABLE_CUTOFF)) begin
      return "CUTOFF";
    end
    return entry[9:7] == 3'd4 ? $sformatf("G %0d", entry[6:0]) : $sformatf("T%0d %0d", entry[9:7], entry[6:0]);
  endfunction

  function automatic logic [63:0] loaded_value(input int n);
    for (int i = 0; i < table_writes; i++) begin
      if (tables[i][73:64] == round_entry(n)) begin
        return tables[i][63:0];
      end
    end
    return '0;
  endfunction

  function automatic logic [63:0] stale_value(input int n);
    if (n == 0) begin
      return '0;
    end
    return loaded_value(n) ^ {32'hffff_ffff, 32'h0};
  endfunction

  // A fabric reset pulse between frames
  task automatic abort_pulse(input realtime fall_at, output realtime released_at);
    logic on_edge;
    if (fall_at > $realtime) begin
      #(fall_at - $realtime);
    end
    fabric_rst_n = 1'b0;

    // The pin steps in core periods, so it can fall on a fabric edge, which it may then miss.
    on_edge = fabric_edge_at + fabric_period - $realtime < SETUP_WINDOW;
    shut_ports_after(FABRIC_SHUT_EDGES + int'(on_edge));
    repeat (ABORT_CYCLES) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    released_at = $realtime;
    watch_for_open();
    open_ports_after_edge();
    check_reopen(released_at);
  endtask

  // Stale entry, and the low word of the one written back, where the two differ
  task automatic stale_entry(input int n, output int waits);
    logic [31:0] rdata;
    logic        error;
    logic [63:0] stale;
    stale = stale_value(n);
    write_ok(TABLE_SELECT_ADDRESS, {21'h0, round_entry(n)[9:7], 1'b0, round_entry(n)[6:0]});
    write_ok(TABLE_LO_ADDRESS, stale[31:0]);
    apb(1'b1, TABLE_HI_ADDRESS, stale[63:32], rdata, error, waits);
    check(!error, {"stale ", entry_name(n), " write got PSLVERR"});
    if (stale[31:0] != loaded_value(n)[31:0]) begin
      write_ok(TABLE_LO_ADDRESS, loaded_value(n)[31:0]);
    end
  endtask

  // The write under test, with its setup phase from this APB falling edge
  task automatic restore_entry(input int n);
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    u_apb.access(1'b1, TABLE_HI_ADDRESS, loaded_value(n)[63:32], 1'b1, rdata, error, waits, aborted);
    check(!aborted && !error, $sformatf("%s write with a fabric reset close by: aborted %0b, PSLVERR %0b",
                                        entry_name(n), aborted, error));
  endtask

  // The stale entry and its restore, with an abort step core periods after the restore's setup edge
  task automatic abort_write(input int n, input int step);
    realtime released_at;
    realtime fall_at;
    int      waits;
    stale_entry(n, waits);
    @(negedge apb_pclk);
    fall_at = $realtime + ref_period / 2.0 + step * core_period();
    fork
      abort_pulse(fall_at, released_at);
      restore_entry(n);
    join
  endtask

  frame_t frame_round;

  task automatic frame_after_abort(input string what, output logic drained);
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    int          seen_errors;
    seen_errors = u_sink.errors;
    send(frame_round, 1'b0);
    finish_frame(frame_round, FRAME_SLACK, frame_cycles, compute_cycles);
    drained = u_sink.received == frame_round.sink_first + frame_round.atoms;
    check(u_sink.errors == seen_errors,
          $sformatf("%s: %0d force beats differ, so a slice lost an acknowledged table write", what,
                    u_sink.errors - seen_errors));
  endtask

  // The small frame, counting the force beats that differ instead of failing on them
  task automatic differing_beats_frame(output int differed);
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    u_sink.differed = 0;
    u_sink.tolerate = 1'b1;
    send(frame_round, 1'b0);
    finish_frame(frame_round, FRAME_SLACK, frame_cycles, compute_cycles);
    u_sink.tolerate = 1'b0;
    differed = u_sink.differed;
  endtask

  // After a round that lost a write, the round again with each entry alone, to name the lost ones
  task automatic name_lost(input int step);
    string lost;
    int    differed;
    lost = "";
    for (int n = 0; n < ROUND_ENTRIES; n++) begin
      idle_parts();
      prepare("small", frame_round);
      abort_write(n, step);
      differing_beats_frame(differed);
      if (differed > 0) begin
        lost = {lost, " ", entry_name(n)};
      end
    end
    check(1'b0, $sformatf("aborts %0d core periods after the setup edge, each entry alone, lose:%s", step,
                          lost == "" ? " none" : lost));
  endtask

  task automatic test_table_reset();
    realtime released_at;
    realtime fall_at;
    realtime clear_end;
    int      waits;
    int      last_step;
    int      seen_errors;
    int      differed;
    logic    drained;
    load_tables();

    // With the APB clock on the reference, every core edge falls half a core period after an APB
    // edge, so each abort below reaches the core at a known core edge.
    apb_from_ref = 1'b1;
    repeat (4) @(posedge apb_pclk);

    // Stale entries alone
    // Each stale value must change the small frame's forces, or its loss would not show.
    for (int n = 0; n < ROUND_ENTRIES; n++) begin
      idle_parts();
      prepare("small", frame_round);
      stale_entry(n, waits);
      differing_beats_frame(differed);
      check(differed > 0, {"a stale ", entry_name(n), " leaves the small frame's forces as they were"});
      write_ok(TABLE_HI_ADDRESS, loaded_value(n)[63:32]);
    end

    // Take to take + 5
    // The take cannot be seen at the ports, so the abort steps over a window that must hold it.
    // The slave sees the setup phase on APB edge A0 and raises PREADY on edge A0 + waits, measured
    // on a write with no reset. The acknowledge behind PREADY crosses a two-flop synchronizer, so
    // the write was taken after A0 and before A0 + waits - 2, that is within (waits - 2) x 14 core
    // periods of A0. The pin falls midway between core edges, step core periods after A0, and the
    // distributor sees the abort on the second or third core edge after it. Steps from -3 to
    // (waits - 2) x 14 + 3 therefore cover take to take + 5 wherever the take falls. Every round
    // puts each entry's write back with an abort at the same step.
    idle_parts();
    stale_entry(0, waits);
    write_ok(TABLE_HI_ADDRESS, loaded_value(0)[63:32]);
    last_step = (waits - 2) * feedback_divider + 3;
    check(waits > 2 && last_step <= WINDOW_LIMIT,
          $sformatf("TABLE_DATA_HI took %0d wait states, outside the abort window's reach", waits));
    $display("%0.1f ns: TABLE_DATA_HI after %0d wait states, aborts from -3 to %0d core periods after its setup",
             $realtime, waits, last_step);
    for (int step = -3; step <= last_step && last_step <= WINDOW_LIMIT; step++) begin
      idle_parts();
      prepare("small", frame_round);
      for (int n = 0; n < ROUND_ENTRIES; n++) begin
        abort_write(n, step);
      end
      seen_errors = u_sink.errors;
      frame_after_abort($sformatf("aborts %0d core periods after the setup edge", step), drained);
      if (!drained) begin
        break;
      end
      if (u_sink.errors != seen_errors) begin
        name_lost(step);
      end
    end

    // Bank clear
    // For 256 core cycles after a fabric reset the slices clear their banks with feed_ready low,
    // so a write taken then waits in the distributor. The write's setup phase follows the release
    // of a first abort, and a second abort steps from it through the rest of the clear. The entry
    // under test changes with each step, since the distributor holds it the same way whatever its
    // table.
    for (int step = 0; step < CLEAR_ABORTS; step++) begin
      idle_parts();
      prepare("small", frame_round);
      stale_entry(step % ROUND_ENTRIES, waits);
      @(negedge apb_pclk);
      abort_pulse($realtime, released_at);
      clear_end = released_at + BANK_CLEAR_CYCLES * core_period();
      @(negedge apb_pclk);
      fall_at = $realtime + ref_period / 2.0 + step * CLEAR_ABORT_STEP * core_period();
      check(fall_at + 4.0 * core_period() < clear_end,
            $sformatf("the abort at %0.1f ns falls after the bank clear, which ends by %0.1f ns", fall_at,
                      clear_end));
      fork
        abort_pulse(fall_at, released_at);
        restore_entry(step % ROUND_ENTRIES);
      join
      frame_after_abort($sformatf("%s written back with a second abort %0d core periods after the setup edge, in the bank clear",
                                  entry_name(step % ROUND_ENTRIES), step * CLEAR_ABORT_STEP), drained);
      if (!drained) begin
        break;
      end
    end
    apb_from_ref = 1'b0;
  endtask

  // CORE AND APB RESETS
  task automatic check_core_cleared(input string what);
    read_expect(FRAME_COUNT_ADDRESS, 32'hffff_ffff, 32'h0, {what, ": FRAME_COUNT"});
    read_expect(FRAME_CYCLES_ADDRESS, 32'hffff_ffff, 32'h0, {what, ": FRAME_CYCLES"});
    read_expect(COMPUTE_CYCLES_ADDRESS, 32'hffff_ffff, 32'h0, {what, ": COMPUTE_CYCLES"});
    read_expect(TABLE_SELECT_ADDRESS, 32'hffff_ffff, 32'h0, {what, ": TABLE_SELECT"});
    read_expect(TABLE_LO_ADDRESS, 32'hffff_ffff, 32'h0, {what, ": TABLE_DATA_LO"});
  endtask

  // Ports shut from the core reset until the PLL has locked again: no earlier than the lock time
  // after the release, nor before a status read that still showed the core down.
  task automatic core_comes_up(input realtime released_at, input string what);
    realtime still_down;
    open_ports_after_edge();
    watch_for_open();
    wait_core_up(50000.0, still_down);
    check(first_open < 0.0 || first_open >= released_at + (LOCK_CYCLES - 1) * ref_period,
          $sformatf("%s: a port opened %0.1f ns after the release, before the PLL could lock", what,
                    first_open - released_at));
    check_opened_after(still_down, what);
  endtask

  task automatic test_core_reset();
    frame_t      frame;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    logic [31:0] status;
    logic [31:0] rdata;
    logic        error;
    logic        aborted;
    int          waits;
    realtime     asserted_at;
    realtime     released_at;
    logic        in_flight_done;
    load_tables();

    // Core reset in the list beats, just after a take, and the header offered again from the first
    // fabric cycle after the release
    idle_parts();
    prepare_first("dense", frame);
    send(frame, 1'b0);
    wait_sent(frame.source_end - 12, 1000.0, "list beats before the core reset");
    wait_take();
    core_rst_n = 1'b0;
    drop_frame(frame, CORE_SHUT_EDGES);
    repeat (20) @(posedge fabric_clk);
    @(negedge fabric_clk);
    core_rst_n = 1'b1;
    released_at = $realtime;
    frames_done = 0;
    send(frame, 1'b1);
    core_comes_up(released_at, "core reset in the list beats");
    u_sink.hold_check = 1'b1;
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // Core reset with force beats held in the FIFO, the sink stalled and a core register read in flight
    idle_parts();
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait_received(frame.sink_first + frame.atoms / 3, frame_limit(frame), "drain before the core reset");
    u_sink.ready_percent = 0;
    repeat (30) @(posedge fabric_clk);
    in_flight_done = 1'b0;
    fork
      begin
        u_apb.access(1'b0, COMPUTE_CYCLES_ADDRESS, 32'h0, 1'b0, rdata, error, waits, aborted);
        in_flight_done = 1'b1;
      end
    join_none
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    #(apb_period * ($urandom_range(99) / 100.0));
    core_rst_n = 1'b0;
    asserted_at = $realtime;
    u_source.stop = 1'b1;
    u_sink.hold_check = 1'b0;

    // Beats may still move on the first two edges; they belong to the dropped frame.
    u_sink.ready_percent = 100;
    shut_ports_after(CORE_SHUT_EDGES);
    wait (!u_source.busy);
    u_source.stop = 1'b0;
    u_sink.abandon();
    wait (in_flight_done);
    check(!aborted && error && $realtime - asserted_at <= 6.0 * apb_period,
          $sformatf("core read in flight at the core reset: PSLVERR %0b, ended %0.1f ns after the reset",
                    error, $realtime - asserted_at));
    repeat (4) @(posedge apb_pclk);
    read_status(status);
    check(status[STATUS_CORE_RESET] && !status[STATUS_LOCK], $sformatf("STATUS 0x%08h in a core reset", status));
    access_error(1'b0, FRAME_COUNT_ADDRESS, 32'h0, 1'b1, "FRAME_COUNT during the core reset");
    access_error(1'b1, TABLE_SELECT_ADDRESS, 32'h0, 1'b1, "TABLE_SELECT during the core reset");
    access_error(1'b1, TABLE_HI_ADDRESS, 32'h0, 1'b1, "TABLE_DATA_HI during the core reset");
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT, 1'b1, "PLL_CTRL during the core reset");
    read_expect(PLL_CTRL_ADDRESS, 32'h0000_0001, 32'h0, "PLL_CTRL enable during the core reset");
    read_expect(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID during the core reset");

    // Release on an APB falling edge: a core access in the first APB cycle, and a header
    // offered from the first fabric cycle, which waits until the core is up.
    @(negedge apb_pclk);
    core_rst_n = 1'b1;
    released_at = $realtime;
    frames_done = 0;
    idle_parts();
    prepare("workload_256", frame);
    fork
      begin
        @(negedge fabric_clk);
        u_source.send(frame.source_first, frame.source_end, 1'b1);
      end
    join_none
    u_apb.access(1'b0, FRAME_COUNT_ADDRESS, 32'h0, 1'b1, rdata, error, waits, aborted);
    check(error && waits <= AT_ONCE_WAITS,
          $sformatf("core access in the first cycle after the core reset: PSLVERR %0b after %0d waits",
                    error, waits));
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT | 32'h1, 1'b1, "PLL_CTRL during the reset sequence");
    core_comes_up(released_at, "core reset");
    u_sink.hold_check = 1'b1;
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, PLL_DEFAULT | 32'h1, "PLL_CTRL after the core reset");
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);

    // APB reset in the middle of a core register read, with a frame computing
    idle_parts();
    write_table(TABLE_CUTOFF, 0, cutoff_entry);
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait_sent(frame.source_end, frame_limit(frame), "load before the APB reset");
    in_flight_done = 1'b0;
    fork
      begin
        u_apb.access(1'b0, TABLE_LO_ADDRESS, 32'h0, 1'b0, rdata, error, waits, aborted);
        in_flight_done = 1'b1;
      end
    join_none
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    #(apb_period * 0.3);
    apb_presetn = 1'b0;
    wait (in_flight_done);
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;

    // The read cut short asked for TABLE_DATA_LO; a stale answer would show its value here.
    u_apb.access(1'b0, FRAME_COUNT_ADDRESS, 32'h0, 1'b1, rdata, error, waits, aborted);
    check(!aborted && !error && (rdata == frames_done || rdata == frames_done + 1),
          $sformatf("first access after the APB reset: FRAME_COUNT 0x%08h (PSLVERR %0b), expected %0d",
                    rdata, error, frames_done));
    read_expect(TABLE_SELECT_ADDRESS, 32'hffff_ffff, 32'h0, "TABLE_SELECT after the APB reset");
    read_expect(TABLE_LO_ADDRESS, 32'hffff_ffff, 32'h0, "TABLE_DATA_LO after the APB reset");
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, PLL_DEFAULT | 32'h1, "PLL_CTRL after the APB reset");
    read_status(status);
    check(status[STATUS_LOCK] && !status[STATUS_CORE_RESET], "the core stopped at the APB reset");
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
  endtask

  // APB ERRORS AND THE PLL
  // A core reset pulse placed before_edge ahead of an APB rising edge. The PLL model flags any
  // divider change while enabled.
  task automatic core_reset_pulse(input realtime before_edge, input realtime width);
    realtime still_down;
    @(posedge apb_pclk);
    #(apb_period - before_edge);
    core_rst_n = 1'b0;
    #(width);
    core_rst_n = 1'b1;
    feedback_divider = 14;
    frames_done = 0;

    // STATUS shows even a short pulse a few APB cycles later, through its synchronizers, and the
    // core can't be up again before the PLL has relocked.
    repeat (8) @(posedge apb_pclk);
    wait_core_up(50000.0, still_down);
    check(still_down > 0.0, "STATUS never showed the core reset pulse");
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, PLL_DEFAULT | 32'h1, "PLL_CTRL after the core reset sequence");
  endtask

  task automatic test_apb();
    frame_t      frame;
    logic [31:0] frame_cycles;
    logic [31:0] compute_cycles;
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] value;
    realtime     still_down;
    realtime     enabled_at;

    // Core registers with the core held in reset answer at once
    start_up(1'b1);
    repeat (4) @(posedge apb_pclk);
    read_expect(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID with the core in reset");
    read_status(status);
    check(status[STATUS_CORE_RESET] && !status[STATUS_LOCK], "STATUS with the core in reset");
    access_error(1'b0, FRAME_COUNT_ADDRESS, 32'h0, 1'b1, "FRAME_COUNT before the core starts");
    access_error(1'b0, COMPUTE_CYCLES_ADDRESS, 32'h0, 1'b1, "COMPUTE_CYCLES before the core starts");
    access_error(1'b1, TABLE_HI_ADDRESS, 32'h0, 1'b1, "TABLE_DATA_HI before the core starts");
    core_rst_n = 1'b1;
    wait_core_up(50000.0, still_down);
    read_expect(PLL_CTRL_ADDRESS, 32'h0003_3ff1, PLL_DEFAULT | 32'h1, "PLL_CTRL after start-up");
    check_core_cleared("after start-up");

    // Unmapped and unaligned addresses
    access_error(1'b0, 12'h00c, 32'h0, 1'b1, "unmapped read");
    access_error(1'b1, 12'h01c, 32'h1234_5678, 1'b1, "unmapped write");
    access_error(1'b0, 12'h02c, 32'h0, 1'b1, "unmapped read");
    access_error(1'b1, 12'h030, 32'h0, 1'b1, "unmapped write");
    access_error(1'b0, 12'h100, 32'h0, 1'b1, "unmapped read");
    access_error(1'b0, 12'h808, 32'h0, 1'b1, "unmapped read");
    access_error(1'b1, 12'hffc, 32'hffff_ffff, 1'b1, "unmapped write");
    access_error(1'b0, 12'h002, 32'h0, 1'b1, "unaligned read");
    access_error(1'b1, 12'h025, 32'h0, 1'b1, "unaligned write");

    // Read-only registers take writes without error and keep their values.
    write_ok(ID_ADDRESS, 32'h0);
    write_ok(STATUS_ADDRESS, 32'hffff_ffff);
    write_ok(FRAME_CYCLES_ADDRESS, 32'hffff_ffff);
    write_ok(COMPUTE_CYCLES_ADDRESS, 32'hffff_ffff);
    write_ok(FRAME_COUNT_ADDRESS, 32'hffff_ffff);
    read_expect(ID_ADDRESS, 32'hffff_ffff, ID_VALUE, "ID after a write");
    check_core_cleared("after writes to read-only registers");
    read_expect(TABLE_HI_ADDRESS, 32'hffff_ffff, 32'h0, "TABLE_DATA_HI read");

    // Read-write registers
    write_ok(TABLE_SELECT_ADDRESS, 32'hffff_ffff);
    read_expect(TABLE_SELECT_ADDRESS, 32'hffff_ffff, 32'h0000_077f, "TABLE_SELECT all ones");
    write_ok(TABLE_SELECT_ADDRESS, 32'h0000_0255);
    read_expect(TABLE_SELECT_ADDRESS, 32'hffff_ffff, 32'h0000_0255, "TABLE_SELECT");
    write_ok(TABLE_LO_ADDRESS, 32'ha5c3_0f96);
    read_expect(TABLE_LO_ADDRESS, 32'hffff_ffff, 32'ha5c3_0f96, "TABLE_DATA_LO");
    write_ok(TABLE_LO_ADDRESS, 32'h5a3c_f069);
    read_expect(TABLE_LO_ADDRESS, 32'hffff_ffff, 32'h5a3c_f069, "TABLE_DATA_LO");

    // Divider writes while enabled fail and change nothing; enable alone is written.
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT & ~32'h0000_3f00 | 32'h0000_0c01, 1'b1,
                 "fbdiv write while enabled");
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT | 32'h0001_0001, 1'b1, "postdiv write while enabled");
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT & ~32'h0000_00f0 | 32'h0000_0021, 1'b1,
                 "refdiv write while enabled");
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT & ~32'h0000_3f00 | 32'h0000_0c00, 1'b1,
                 "fbdiv write with enable cleared while enabled");
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, PLL_DEFAULT | 32'h1, "PLL_CTRL after refused writes");
    write_ok(PLL_CTRL_ADDRESS, PLL_DEFAULT | 32'hfffc_0001);
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, PLL_DEFAULT | 32'h1, "PLL_CTRL after a write of unused bits");
    read_status(status);
    check(status[STATUS_LOCK] && !status[STATUS_CORE_RESET], "lock lost after refused divider writes");

    // Disable: lock is lost, which is a core reset, so the ports shut a few fabric edges later.
    write_ok(PLL_CTRL_ADDRESS, PLL_DEFAULT);
    #(5.0 * fabric_period);
    ports_shut = 1'b1;
    repeat (4) @(posedge apb_pclk);
    read_status(status);
    check(!status[STATUS_LOCK] && status[STATUS_CORE_RESET], $sformatf("STATUS 0x%08h with the PLL disabled", status));
    access_error(1'b0, FRAME_COUNT_ADDRESS, 32'h0, 1'b1, "FRAME_COUNT with the PLL disabled");

    // Enable together with new dividers fails; dividers first, enable second
    access_error(1'b1, PLL_CTRL_ADDRESS, PLL_DEFAULT & ~32'h0000_3f00 | 32'h0000_0c01, 1'b1,
                 "enable together with new dividers");
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, PLL_DEFAULT, "PLL_CTRL after a refused enable");
    control = PLL_DEFAULT & ~32'h0000_3f00 | 32'h0000_0c00;
    write_ok(PLL_CTRL_ADDRESS, control);
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, control, "PLL_CTRL with fbdiv 12, disabled");
    ports_shut = 1'b0;
    watch_for_open();
    write_ok(PLL_CTRL_ADDRESS, control | 32'h1);
    enabled_at = $realtime;
    feedback_divider = 12;
    wait_core_up(50000.0, still_down);
    check(first_open < 0.0 || first_open >= enabled_at - 2.0 * apb_period + (LOCK_CYCLES - 1) * ref_period,
          $sformatf("a port opened %0.1f ns after the PLL was enabled, before it could lock",
                    first_open - enabled_at));
    check_opened_after(still_down, "after the PLL relock");
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, control | 32'h1, "PLL_CTRL with fbdiv 12, enabled");
    check_core_cleared("after the PLL relock");

    // A frame at the new core rate; the tables loaded now are kept through the core resets below.
    frames_done = 0;
    load_tables();
    run_case("small", frame, frame_cycles, compute_cycles);

    // An APB reset alone leaves the PLL, its dividers and the core alone.
    @(posedge apb_pclk);
    #3.1;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    #4.4;
    apb_presetn = 1'b1;
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, control | 32'h1, "PLL_CTRL after an APB reset");
    read_status(status);
    check(status[STATUS_LOCK] && !status[STATUS_CORE_RESET], "the core stopped at an APB reset");
    read_expect(FRAME_COUNT_ADDRESS, 32'hffff_ffff, frames_done, "FRAME_COUNT after an APB reset");

    // Core resets from other dividers: just ahead of an APB edge, then short pulses
    core_reset_pulse(0.02, 40.0);
    check_core_cleared("after a core reset");
    pll_relock(6'd13);
    core_reset_pulse(0.5, 1.5);
    pll_relock(6'd12);
    core_reset_pulse(7.0, 3.0);

    // Test mode holds the PLL's enable low while PLL_CTRL still reads the register; back in
    // functional mode the PLL locks again and the core comes up from a reset.
    test_mode = 1'b1;
    repeat (6) @(posedge apb_pclk);
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, PLL_DEFAULT | 32'h1, "PLL_CTRL in test mode");
    read_status(status);
    check(!status[STATUS_LOCK], $sformatf("STATUS 0x%08h: the PLL is locked in test mode", status));
    test_mode = 1'b0;
    frames_done = 0;
    wait_core_up(50000.0, still_down);
    check(still_down > 0.0, "STATUS showed the PLL locked at once after test mode");
    read_expect(PLL_CTRL_ADDRESS, 32'hffff_ffff, PLL_DEFAULT | 32'h1, "PLL_CTRL after test mode");

    // TABLE_DATA_HI refused while a frame is in progress; the cutoff written would zero every force.
    // Reads during the frame show the last completed frame.
    idle_parts();
    prepare("workload_256", frame);
    send(frame, 1'b0);
    wait_sent(frame.source_first + 8, 1000.0, "header before the table write");
    write_ok(TABLE_SELECT_ADDRESS, {21'h0, 3'(TABLE_CUTOFF), 8'h00});
    write_ok(TABLE_LO_ADDRESS, 32'h0);
    access_error(1'b1, TABLE_HI_ADDRESS, 32'h0, 1'b0, "TABLE_DATA_HI during a frame");
    read_expect(TABLE_SELECT_ADDRESS, 32'hffff_ffff, {21'h0, 3'(TABLE_CUTOFF), 8'h00}, "TABLE_SELECT during a frame");
    read_expect(FRAME_COUNT_ADDRESS, 32'hffff_ffff, 32'h0, "FRAME_COUNT during the first frame");
    read_expect(FRAME_CYCLES_ADDRESS, 32'hffff_ffff, 32'h0, "FRAME_CYCLES during the first frame");
    read_expect(COMPUTE_CYCLES_ADDRESS, 32'hffff_ffff, 32'h0, "COMPUTE_CYCLES during the first frame");
    finish_frame(frame, FRAME_SLACK, frame_cycles, compute_cycles);
    run_case("small", frame, frame_cycles, compute_cycles);
  endtask

  // SATURATED TRIPLET TERMS
  // Clusters whose beta and au terms pass the 18-bit range in every ordered triplet, first with the
  // Si tables and then with the angular table negated, which turns both signs around. The Si angular
  // table is written back before the last frame.
  localparam int TABLE_ANGULAR = 4;

  task automatic write_angular(input string name);
    logic [73:0] writes [TABLE_WRITES];
    logic [31:0] params [16];
    int          count;
    int          angular;
    for (int i = 0; i < 16; i++) begin
      params[i] = '0;
    end
    $readmemh(case_file(name, "params"), params);
    count = int'(params[0]);
    check(count > 0 && count <= TABLE_WRITES, $sformatf("%s: %0d table writes in params", name, count));
    $readmemh(case_file(name, "tables"), writes, 0, count - 1);
    angular = 0;
    for (int i = 0; i < count; i++) begin
      if (writes[i][73:71] == 3'(TABLE_ANGULAR)) begin
        write_table(TABLE_ANGULAR, int'(writes[i][70:64]), writes[i][63:0]);
        angular++;
      end
    end
    check(angular == 32, $sformatf("%s: %0d angular-table writes", name, angular));
  endtask

  task automatic test_saturation();
    load_tables();
    run_frames("saturation", FRAME_SLACK);
    write_angular("negated_angular");
    run_frames("negated_angular", FRAME_SLACK);
    write_angular("small");
    run_frames("small", FRAME_SLACK);
  endtask

  // RUN
  string   test;
  realtime watchdog_ns = 3.0e6;

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed)) begin
        void'($urandom(seed));
      end
    end
    case (test)
      "workload": begin
        start_up(1'b0);
        test_workload();
      end
      "phase": begin
        start_up(1'b0);
        test_phase();
      end
      "cases": begin
        start_up(1'b0);
        test_cases();
      end
      "clustered": begin
        start_up(1'b0);
        test_clustered();
      end
      "stalls": begin
        start_up(1'b0);
        test_stalls();
      end
      "fabric_reset": begin
        start_up(1'b0);
        test_fabric_reset();
      end
      "core_reset": begin
        start_up(1'b0);
        test_core_reset();
      end
      "apb": begin
        test_apb();
      end
      "saturation": begin
        start_up(1'b0);
        test_saturation();
      end
      "table_reset": begin
        start_up(1'b0);
        test_table_reset();
      end
      default: begin
        check(1'b0, {"no test named ", test});
      end
    endcase
    repeat (20) @(posedge fabric_clk);
    $display("%0.1f ns: %0d force beats checked, %0d ring beats passed, %0d APB accesses", $realtime,
             u_sink.checked, u_ring.passed, u_apb.accesses);
    idle_parts();
    errors += u_sink.errors + u_ring.errors + u_apb.hangs + port_glitches + apb_glitches + shut_faults
              + gate_faults;
    $display("%0.1f ns: %s: %0d errors", $realtime, test, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(watchdog_ns);
    $display("ERROR %0.1f ns: watchdog", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
