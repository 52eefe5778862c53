`timescale 1ns/1ps
module fourstate_tb;

  // CLOCKS
  localparam realtime FabricPeriod = 0.8;
  localparam realtime ApbPeriod = 10.0;
  localparam realtime RefPeriod = 10.0;

  // Each reset is held for this many cycles of the slowest clock that it reaches. The ports
  // must be known from the first edge of their clock, so two cycles leave a margin of one.
  localparam int HoldCycles = 2;

  // The core comes up about 300 ns after its reset; the bench gives up after 4 us.
  localparam int StatusPolls = 400;

  logic fabric_clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic pll_ref_clk = 1'b0;

  initial begin
    #0.13;
    forever #(FabricPeriod / 2.0) fabric_clk = ~fabric_clk;
  end

  initial begin
    #0.71;
    forever #(ApbPeriod / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #2.37;
    forever #(RefPeriod / 2.0) pll_ref_clk = ~pll_ref_clk;
  end

  // INPUTS
  // Every input is known from the start; only the design's own state begins unknown.
  logic         fabric_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         atom_in_valid = 1'b0;
  logic [255:0] atom_in_data = '0;
  logic         force_out_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [511:0] ring_in_data = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;

  // OUTPUTS
  logic         atom_in_ready;
  logic         force_out_valid;
  logic [255:0] force_out_data;
  logic         ring_out_valid;
  logic [511:0] ring_out_data;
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

  // CONTROL OUTPUTS
  // Tile ports, and the handshakes at each slice's ports in both directions.
  logic [4:0]  tile_controls;
  logic [15:0] slice_controls;

  assign tile_controls = {atom_in_ready, force_out_valid, ring_out_valid, apb_pready, apb_pslverr};
  assign slice_controls = {dut.u_slice_sw.feed_valid, dut.u_slice_sw.feed_ready,
                           dut.u_slice_sw.partial_valid, dut.u_slice_sw.partial_ready,
                           dut.u_slice_nw.feed_valid, dut.u_slice_nw.feed_ready,
                           dut.u_slice_nw.partial_valid, dut.u_slice_nw.partial_ready,
                           dut.u_slice_se.feed_valid, dut.u_slice_se.feed_ready,
                           dut.u_slice_se.partial_valid, dut.u_slice_se.partial_ready,
                           dut.u_slice_ne.feed_valid, dut.u_slice_ne.feed_ready,
                           dut.u_slice_ne.partial_valid, dut.u_slice_ne.partial_ready};

  function automatic string tile_name(int bit_index);
    string names[5] = '{"apb_pslverr", "apb_pready", "ring_out_valid", "force_out_valid", "atom_in_ready"};
    return names[bit_index];
  endfunction

  function automatic string slice_name(int bit_index);
    string slices[4] = '{"u_slice_sw", "u_slice_nw", "u_slice_se", "u_slice_ne"};
    string ports[4] = '{"partial_ready", "partial_valid", "feed_ready", "feed_valid"};
    return {slices[3 - bit_index / 4], ".", ports[bit_index % 4]};
  endfunction

  // MONITOR
  // Once armed, every control output must be 0 or 1 at every falling fabric edge to the end.
  logic tile_armed = 1'b0;
  logic slice_armed = 1'b0;
  int   samples = 0;
  int   unknowns = 0;
  string phase = "power-up";

  always @(negedge fabric_clk) begin
    if (tile_armed) begin
      samples++;
      for (int i = 0; i < 5; i++) begin
        if ($isunknown(tile_controls[i])) begin
          unknowns++;
          if (unknowns <= 20) $error("%0.1f ns, %s: %s is %b", $realtime, phase, tile_name(i), tile_controls[i]);
        end
      end
    end
    if (slice_armed) begin
      for (int i = 0; i < 16; i++) begin
        if ($isunknown(slice_controls[i])) begin
          unknowns++;
          if (unknowns <= 20) $error("%0.1f ns, %s: %s is %b", $realtime, phase, slice_name(i), slice_controls[i]);
        end
      end
    end
  end

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_pclk); while (apb_pready !== 1'b1);
    data = apb_prdata;
    error = apb_pslverr;
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Waits for STATUS to show lock and the core out of reset.
  task automatic wait_core_up();
    logic [31:0] status;
    logic        error;
    for (int poll = 0; poll < StatusPolls; poll++) begin
      apb_read(12'h004, status, error);
      if (status[0] === 1'b1 && status[1] === 1'b0) return;
    end
    $fatal(1, "%0.1f ns, %s: the core did not come up (STATUS %h)", $realtime, phase, status);
  endtask

  task automatic hold_reset(ref logic reset_n, input realtime period);
    reset_n = 1'b0;
    #(HoldCycles * period);
  endtask

  // SEQUENCE
  initial begin
    // Power-up with every reset asserted. The core clock stays stopped until the PLL locks
    // after the core reset, so the slices are judged once the core is up.
    #(HoldCycles * ApbPeriod);
    tile_armed = 1'b1;
    #(HoldCycles * ApbPeriod);
    fabric_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    phase = "after power-up";
    wait_core_up();
    $display("fourstate: core up at %0.1f ns", $realtime);
    slice_armed = 1'b1;
    #(HoldCycles * ApbPeriod);

    // Each reset alone, held for its time, then released.
    phase = "fabric_rst_n";
    hold_reset(fabric_rst_n, FabricPeriod);
    fabric_rst_n = 1'b1;
    #(HoldCycles * ApbPeriod);

    phase = "core_rst_n";
    hold_reset(core_rst_n, ApbPeriod);
    core_rst_n = 1'b1;
    wait_core_up();
    $display("fourstate: core up again at %0.1f ns", $realtime);
    #(HoldCycles * ApbPeriod);

    phase = "apb_presetn";
    hold_reset(apb_presetn, ApbPeriod);
    apb_presetn = 1'b1;
    #(HoldCycles * ApbPeriod);

    phase = "ring_rst_n";
    hold_reset(ring_rst_n, FabricPeriod);
    ring_rst_n = 1'b1;
    #(HoldCycles * ApbPeriod);

    $display("FIGURE fourstate_samples %0d", samples);
    $display("FIGURE fourstate_unknown_controls %0d", unknowns);
    if (unknowns == 0 && samples > 0) begin
      $display("PASS fourstate: no unknown control output in %0d samples after reset", samples);
    end else begin
      $display("FAIL fourstate: %0d unknown control outputs in %0d samples", unknowns, samples);
    end
    $finish;
  end

endmodule
