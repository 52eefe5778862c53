`timescale 1ns/1ps
module scan_shift_tb;

  localparam int Chains = `CHAINS;
  localparam int PatternBits = 256;
  localparam int MaxCycles = `SCAN_FLOPS + PatternBits + 16;
  localparam realtime Period = 10.0;

  logic              shift_clk = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [Chains-1:0] scan_in = '0;
  logic [Chains-1:0] scan_out;

  // DESIGN
`ifdef TILE
  // The tester drives the reference, fabric and APB clocks together; the bypass mux takes the
  // reference into the core tree in test mode.
  tersoff_tile dut (
    .fabric_clk      (shift_clk),
    .fabric_rst_n    (1'b1),
    .ring_rst_n      (1'b1),
    .atom_in_valid   (1'b0),
    .atom_in_data    ('0),
    .atom_in_ready   (),
    .force_out_valid (),
    .force_out_data  (),
    .force_out_ready (1'b0),
    .ring_in_valid   (1'b0),
    .ring_in_data    ('0),
    .ring_out_valid  (),
    .ring_out_data   (),
    .apb_pclk        (shift_clk),
    .apb_presetn     (1'b1),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       ('0),
    .apb_pwdata      ('0),
    .apb_prdata      (),
    .apb_pready      (),
    .apb_pslverr     (),
    .pll_ref_clk     (shift_clk),
    .core_rst_n      (1'b1),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  force_slice dut (
    .core_clk      (shift_clk),
    .core_rst_n    (1'b1),
    .feed_valid    (1'b0),
    .feed_data     ('0),
    .feed_ready    (),
    .partial_valid (),
    .partial_data  (),
    .partial_ready (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // CHAIN STATE
  logic [PatternBits-1:0] pattern [Chains];
  int                     length [Chains];
  int                     checked [Chains];
  logic                   inverted [Chains];
  logic                   broken [Chains];

  initial begin
    int cycle;
    int done;
    int passed;
    int flops;
    int longest;

    for (int chain = 0; chain < Chains; chain++) begin
      for (int i = 0; i < PatternBits; i++) pattern[chain][i] = $urandom_range(1);
      length[chain] = -1;
      checked[chain] = 0;
      broken[chain] = 1'b0;
    end

    // SHIFT
    // Inputs change on the falling edge; scan_out is read just before it, after the rising edge.
    // Every flop starts unknown, so the first known bit at a chain's output marks its length.
    cycle = 0;
    done = 0;
    while (done < Chains && cycle < MaxCycles) begin
      for (int chain = 0; chain < Chains; chain++) begin
        scan_in[chain] = cycle < PatternBits ? pattern[chain][cycle] : $urandom_range(1);
      end
      #(Period / 2.0) shift_clk = 1'b1;
      cycle++;
      #(Period / 2.0 - 0.1);
      for (int chain = 0; chain < Chains; chain++) begin
        if (broken[chain] || checked[chain] == PatternBits) continue;
        if (length[chain] < 0) begin
          if ($isunknown(scan_out[chain])) continue;
          length[chain] = cycle;
          inverted[chain] = scan_out[chain] ^ pattern[chain][0];
        end
        if (scan_out[chain] !== (pattern[chain][checked[chain]] ^ inverted[chain])) begin
          $error("chain %0d: bit %0d of the pattern came out as %b after %0d cycles", chain, checked[chain],
                 scan_out[chain], cycle);
          broken[chain] = 1'b1;
          done++;
          continue;
        end
        checked[chain]++;
        if (checked[chain] == PatternBits) done++;
      end
      #0.1 shift_clk = 1'b0;
    end

    // RESULT
    passed = 0;
    flops = 0;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (checked[chain] == PatternBits) begin
        passed++;
        flops += length[chain];
        if (length[chain] > longest) longest = length[chain];
        $display("scan_shift: chain %0d: %0d flops, pattern out %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "as shifted in");
      end else if (length[chain] < 0) begin
        $error("chain %0d: no known bit at scan_out after %0d cycles", chain, cycle);
      end else begin
        $error("chain %0d: %0d flops, pattern broken after %0d bits", chain, length[chain], checked[chain]);
      end
    end
    $display("FIGURE scan_chains_passed %0d", passed);
    $display("FIGURE scan_flops_on_chains %0d", flops);
    $display("FIGURE scan_flops_in_netlist %0d", `SCAN_FLOPS);
    $display("FIGURE scan_longest_chain %0d", longest);
    if (passed == Chains && flops == `SCAN_FLOPS) begin
      $display("PASS scan_shift: %0d chains carry the pattern through all %0d scan flops", Chains, flops);
    end else begin
      $error("%0d of %0d chains pass, %0d of %0d scan flops on them", passed, Chains, flops, `SCAN_FLOPS);
      $display("FAIL scan_shift: %0d of %0d chains pass, %0d of %0d scan flops on them", passed, Chains, flops,
               `SCAN_FLOPS);
    end
    $finish;
  end

endmodule
