// Unit test of the tile's clock selection and reset synchronizers: each reset alone, lock loss, test mode and synchronized foreign resets.
`timescale 1ns/1ps
module reset_tree_tb;

  logic fabric_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic pll_osc = 1'b0;
  logic pll_lock = 1'b0;
  logic test_mode = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic pll_sequence = 1'b0;

  always #0.4 fabric_clk = !fabric_clk;
  always #5 apb_clk = !apb_clk;
  always #5 ref_clk = !ref_clk;
  always #0.357 pll_osc = !pll_osc;

  // The PLL holds its output low while unlocked.
  logic pll_clk;
  assign pll_clk = pll_osc && pll_lock;

  logic core_clk;
  logic core_reset_n;
  logic core_abort_n;
  logic frame_reset_n;
  logic core_handshake_reset_n;
  logic fabric_reset_n;
  logic fabric_core_reset_n;
  logic fabric_link_reset_n;
  logic apb_reset_n;
  logic apb_handshake_reset_n;
  logic pll_control_reset_n;
  logic apb_pll_lock;
  logic apb_core_in_reset;
  logic apb_fabric_in_reset;

  clock_reset dut (
    .pll_clk                (pll_clk),
    .pll_lock               (pll_lock),
    .pll_ref_clk            (ref_clk),
    .fabric_clk             (fabric_clk),
    .apb_clk                (apb_clk),
    .test_mode              (test_mode),
    .core_rst_n             (core_rst_n),
    .fabric_rst_n           (fabric_rst_n),
    .apb_presetn            (apb_presetn),
    .pll_sequence           (pll_sequence),
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .core_abort_n           (core_abort_n),
    .frame_reset_n          (frame_reset_n),
    .core_handshake_reset_n (core_handshake_reset_n),
    .fabric_reset_n         (fabric_reset_n),
    .fabric_core_reset_n    (fabric_core_reset_n),
    .fabric_link_reset_n    (fabric_link_reset_n),
    .apb_reset_n            (apb_reset_n),
    .apb_handshake_reset_n  (apb_handshake_reset_n),
    .pll_control_reset_n    (pll_control_reset_n),
    .apb_pll_lock           (apb_pll_lock),
    .apb_core_in_reset      (apb_core_in_reset),
    .apb_fabric_in_reset    (apb_fabric_in_reset)
  );

  int errors = 0;

  task automatic expect_level(input logic value, input logic wanted, input string what);
    if (value !== wanted) begin
      errors++;
      $display("ERROR %0t: %s is %b, expected %b", $realtime, what, value, wanted);
    end
  endtask

  // FOREIGN RESETS
  // A reset from another domain reaches each receiving domain through a synchronizer, so its
  // synchronized form may change only on a rising edge of the receiving clock, and falls on the
  // second edge after the pin when the pin is clear of the edges. Each one is watched here.
  localparam int Foreign = 6;

  realtime core_edge_at = -1.0;
  realtime fabric_edge_at = -1.0;
  realtime apb_edge_at = -1.0;
  int      off_edge = 0;
  int      core_edges = 0;
  int      fabric_edges = 0;
  int      apb_edges = 0;

  always @(posedge core_clk) begin
    core_edge_at = $realtime;
    core_edges++;
  end

  always @(posedge fabric_clk) begin
    fabric_edge_at = $realtime;
    fabric_edges++;
  end

  always @(posedge apb_clk) begin
    apb_edge_at = $realtime;
    apb_edges++;
  end

  function automatic string foreign_name(input int index);
    string names[Foreign] = '{"core_abort_n", "core_apb_n", "fabric_core_reset_n", "apb_core_n",
                              "pll_control_reset_n", "apb_fabric_n"};
    return names[index];
  endfunction

  function automatic logic foreign_level(input int index);
    case (index)
      0: return dut.core_abort_n;
      1: return dut.core_apb_n;
      2: return dut.fabric_core_reset_n;
      3: return dut.apb_core_n;
      4: return dut.pll_control_reset_n;
      default: return dut.apb_fabric_n;
    endcase
  endfunction

  function automatic realtime foreign_edge(input int index);
    case (index)
      0, 1: return core_edge_at;
      2: return fabric_edge_at;
      default: return apb_edge_at;
    endcase
  endfunction

  function automatic int foreign_edges(input int index);
    case (index)
      0, 1: return core_edges;
      2: return fabric_edges;
      default: return apb_edges;
    endcase
  endfunction

  logic last_level [Foreign];

  always @(dut.core_abort_n or dut.core_apb_n or dut.fabric_core_reset_n or dut.apb_core_n
           or dut.pll_control_reset_n or dut.apb_fabric_n) begin
    for (int index = 0; index < Foreign; index++) begin
      if ($realtime > 0.0 && foreign_level(index) !== 1'bx && $realtime != foreign_edge(index)
          && foreign_level(index) !== last_level[index]) begin
        off_edge++;
        $display("ERROR %0t: %s changed away from an edge of its clock", $realtime, foreign_name(index));
      end
    end
    for (int index = 0; index < Foreign; index++) begin
      last_level[index] = foreign_level(index);
    end
  end

  // Receiving edges from now until the synchronized reset falls, for those in mask.
  int fall_edges [Foreign];

  task automatic count_falls(input logic [Foreign-1:0] mask);
    int start [Foreign];
    for (int index = 0; index < Foreign; index++) begin
      start[index] = foreign_edges(index);
      fall_edges[index] = -1;
    end
    for (int step = 0; step < 4000; step++) begin
      #0.01;
      for (int index = 0; index < Foreign; index++) begin
        if (mask[index] && fall_edges[index] < 0 && foreign_level(index) === 1'b0) begin
          fall_edges[index] = foreign_edges(index) - start[index];
        end
      end
    end
    for (int index = 0; index < Foreign; index++) begin
      if (mask[index] && fall_edges[index] != 2) begin
        errors++;
        $display("ERROR %0t: %s fell %0d receiving edges after its pin, expected 2", $realtime,
                 foreign_name(index), fall_edges[index]);
      end
    end
  endtask


  initial begin
    realtime lock_at;
    int edges;

    // POWER-UP
    #30;
    fabric_rst_n = 1'b1;
    apb_presetn = 1'b1;
    core_rst_n = 1'b1;
    #40;
    expect_level(core_reset_n, 1'b0, "core reset before lock");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset before lock");
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset before lock");
    expect_level(apb_core_in_reset, 1'b1, "core-in-reset flag before lock");

    // LOCK: the core reset ends 2 + 16 edges after the clock starts
    // The edges are counted from the times, since the clock starts half a period after lock. At
    // power-up the synchronizer's flops start from their initial state rather than from an
    // asserted reset edge, so one edge less is allowed here; the relock below counts exactly.
    @(negedge pll_osc);
    lock_at = $realtime;
    pll_lock = 1'b1;
    wait (core_reset_n === 1'b1);
    edges = int'(($realtime - lock_at - 0.357) / 0.714) + 1;
    if (edges < 17 || edges > 18) begin
      errors++;
      $display("ERROR: core reset ended at core edge %0d after lock, expected 17 or 18", edges);
    end
    expect_level(frame_reset_n, 1'b1, "frame reset after lock");
    #5;
    expect_level(fabric_link_reset_n, 1'b1, "fabric FIFO reset after lock");
    #40;
    expect_level(apb_core_in_reset, 1'b0, "core-in-reset flag after lock");
    expect_level(apb_pll_lock, 1'b1, "lock flag");
    expect_level(apb_handshake_reset_n, 1'b1, "APB handshake reset");

    // FABRIC RESET ALONE: the fabric side at once, the frame abort and STATUS through synchronizers;
    // the core, APB and PLL control stay
    #0.13;
    fabric_rst_n = 1'b0;
    #0.01;
    expect_level(fabric_reset_n, 1'b0, "fabric reset on a fabric reset");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on a fabric reset");
    expect_level(frame_reset_n, 1'b1, "frame reset before the core clock has sampled a fabric reset");
    count_falls(6'b100001);
    expect_level(frame_reset_n, 1'b0, "frame reset on a fabric reset");
    expect_level(core_reset_n, 1'b1, "core reset on a fabric reset");
    expect_level(apb_fabric_in_reset, 1'b1, "fabric-in-reset flag");
    expect_level(apb_handshake_reset_n, 1'b1, "APB handshake reset on a fabric reset");
    expect_level(core_handshake_reset_n, 1'b1, "core handshake reset on a fabric reset");
    expect_level(fabric_core_reset_n, 1'b1, "fabric side's core reset on a fabric reset");
    fabric_rst_n = 1'b1;
    #40;
    expect_level(frame_reset_n, 1'b1, "frame reset after a fabric reset");
    expect_level(apb_fabric_in_reset, 1'b0, "fabric-in-reset flag after release");

    // LOCK LOSS: the core clock stops, and the fabric side and APB see the reset without it
    #0.21;
    pll_lock = 1'b0;
    #0.01;
    expect_level(core_reset_n, 1'b0, "core reset on lock loss");
    expect_level(fabric_link_reset_n, 1'b1, "fabric FIFO reset before the fabric clock has sampled lock loss");
    count_falls(6'b001100);
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on lock loss");
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset on lock loss");
    expect_level(apb_core_in_reset, 1'b1, "core-in-reset flag on lock loss");
    expect_level(apb_handshake_reset_n, 1'b0, "APB handshake reset on lock loss");
    @(negedge pll_osc);
    lock_at = $realtime;
    pll_lock = 1'b1;
    wait (core_reset_n === 1'b1);
    edges = int'(($realtime - lock_at - 0.357) / 0.714) + 1;
    if (edges != 18) begin
      errors++;
      $display("ERROR: core reset ended at core edge %0d after relock, expected 18", edges);
    end
    #60;
    expect_level(apb_core_in_reset, 1'b0, "core-in-reset flag after relock");
    expect_level(fabric_link_reset_n, 1'b1, "fabric FIFO reset after relock");

    // APB RESET ALONE
    #0.23;
    apb_presetn = 1'b0;
    #0.01;
    expect_level(apb_reset_n, 1'b0, "APB reset");
    expect_level(core_handshake_reset_n, 1'b1, "core handshake reset before the core clock has sampled an APB reset");
    count_falls(6'b000010);
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset on an APB reset");
    expect_level(core_reset_n, 1'b1, "core reset on an APB reset");
    expect_level(core_handshake_reset_n, 1'b0, "core handshake reset on an APB reset");
    expect_level(frame_reset_n, 1'b1, "frame reset on an APB reset");
    apb_presetn = 1'b1;
    #40;
    expect_level(core_handshake_reset_n, 1'b1, "core handshake reset after an APB reset");

    // CORE RESET PIN: the core at once; the PLL control, the fabric side and the APB handshake
    // through synchronizers
    #0.33;
    core_rst_n = 1'b0;
    #0.01;
    expect_level(core_handshake_reset_n, 1'b0, "core handshake reset on a core reset");
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset before the APB clock has sampled a core reset");
    expect_level(fabric_link_reset_n, 1'b1, "fabric FIFO reset before the fabric clock has sampled a core reset");
    count_falls(6'b011100);
    expect_level(pll_control_reset_n, 1'b0, "PLL control reset on a core reset");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on a core reset");
    expect_level(apb_handshake_reset_n, 1'b0, "APB handshake reset on a core reset");
    expect_level(apb_reset_n, 1'b1, "APB reset on a core reset");
    core_rst_n = 1'b1;
    #60;
    expect_level(core_reset_n, 1'b1, "core reset after the core reset pin");
    #40;
    expect_level(apb_core_in_reset, 1'b0, "core-in-reset flag after the core reset pin");

    // SHORT PULSES: a pulse of any length reaches every domain that it concerns
    #0.37;
    core_rst_n = 1'b0;
    #0.05;
    core_rst_n = 1'b1;
    count_falls(6'b011100);
    #100;
    #0.41;
    fabric_rst_n = 1'b0;
    #0.05;
    fabric_rst_n = 1'b1;
    count_falls(6'b100001);
    #40;
    #0.43;
    apb_presetn = 1'b0;
    #0.05;
    apb_presetn = 1'b1;
    count_falls(6'b000010);
    #40;
    if (off_edge != 0) begin
      errors++;
    end

    // TEST MODE: the reference clock runs the core and lock is out of the reset
    test_mode = 1'b1;
    pll_lock = 1'b0;
    #0.01;
    expect_level(core_reset_n, 1'b1, "core reset in test mode without lock");
    @(posedge ref_clk);
    #0.01;
    expect_level(core_clk, 1'b1, "core clock high with the reference");
    @(negedge ref_clk);
    #0.01;
    expect_level(core_clk, 1'b0, "core clock low with the reference");

    if (errors == 0) begin
      $display("PASS reset_tree_tb");
    end else begin
      $display("FAIL reset_tree_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
