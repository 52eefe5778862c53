// Unit test of the tile's clock selection and reset synchronizers: each reset alone, lock loss and test mode.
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

  always #0.4 fabric_clk = !fabric_clk;
  always #5 apb_clk = !apb_clk;
  always #5 ref_clk = !ref_clk;
  always #0.357 pll_osc = !pll_osc;

  // The PLL holds its output low while unlocked.
  logic pll_clk;
  assign pll_clk = pll_osc && pll_lock;

  logic core_clk;
  logic core_reset_n;
  logic frame_reset_n;
  logic core_handshake_reset_n;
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
    .core_clk               (core_clk),
    .core_reset_n           (core_reset_n),
    .frame_reset_n          (frame_reset_n),
    .core_handshake_reset_n (core_handshake_reset_n),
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

    // FABRIC RESET ALONE: the frame aborts, the core, APB and PLL control stay
    #0.13;
    fabric_rst_n = 1'b0;
    #0.01;
    expect_level(frame_reset_n, 1'b0, "frame reset on a fabric reset");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on a fabric reset");
    expect_level(core_reset_n, 1'b1, "core reset on a fabric reset");
    #30;
    expect_level(apb_fabric_in_reset, 1'b1, "fabric-in-reset flag");
    expect_level(apb_handshake_reset_n, 1'b1, "APB handshake reset on a fabric reset");
    expect_level(core_handshake_reset_n, 1'b1, "core handshake reset on a fabric reset");
    fabric_rst_n = 1'b1;
    #30;
    expect_level(frame_reset_n, 1'b1, "frame reset after a fabric reset");
    expect_level(apb_fabric_in_reset, 1'b0, "fabric-in-reset flag after release");

    // LOCK LOSS: the core clock stops, and the fabric side and APB see the reset without it
    #0.21;
    pll_lock = 1'b0;
    #0.01;
    expect_level(core_reset_n, 1'b0, "core reset on lock loss");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on lock loss");
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset on lock loss");
    #30;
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

    // APB RESET ALONE
    apb_presetn = 1'b0;
    #0.01;
    expect_level(apb_reset_n, 1'b0, "APB reset");
    expect_level(pll_control_reset_n, 1'b1, "PLL control reset on an APB reset");
    expect_level(core_reset_n, 1'b1, "core reset on an APB reset");
    expect_level(core_handshake_reset_n, 1'b0, "core handshake reset on an APB reset");
    expect_level(frame_reset_n, 1'b1, "frame reset on an APB reset");
    #30;
    apb_presetn = 1'b1;
    #30;
    expect_level(core_handshake_reset_n, 1'b1, "core handshake reset after an APB reset");

    // CORE RESET PIN: also the PLL control and the fabric side
    core_rst_n = 1'b0;
    #0.01;
    expect_level(pll_control_reset_n, 1'b0, "PLL control reset on a core reset");
    expect_level(fabric_link_reset_n, 1'b0, "fabric FIFO reset on a core reset");
    expect_level(core_handshake_reset_n, 1'b0, "core handshake reset on a core reset");
    expect_level(apb_reset_n, 1'b1, "APB reset on a core reset");
    #30;
    core_rst_n = 1'b1;
    #60;
    expect_level(core_reset_n, 1'b1, "core reset after the core reset pin");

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
