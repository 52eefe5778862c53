// Unit test of the APB registers with the reset tree and the PLL model: map, errors, PLL reset sequence, handshake resets.
`timescale 1ns/1ps
module apb_registers_tb;

  import tersoff_pkg::*;

  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic test_mode = 1'b0;

  always #5 apb_clk = !apb_clk;
  always #5 ref_clk = !ref_clk;
  always #0.4 fabric_clk = !fabric_clk;

  // PLL AND RESETS
  logic       pll_clk;
  logic       pll_lock;
  logic       pll_enable;
  logic [3:0] pll_refdiv;
  logic [5:0] pll_fbdiv;
  logic [1:0] pll_postdiv;
  logic       pll_sequence;
  logic       core_clk;
  logic       core_reset_n;
  logic       core_abort_n;
  logic       frame_reset_n;
  logic       core_handshake_reset_n;
  logic       fabric_reset_n;
  logic       fabric_core_reset_n;
  logic       fabric_link_reset_n;
  logic       apb_reset_n;
  logic       apb_handshake_reset_n;
  logic       pll_control_reset_n;
  logic       apb_pll_lock;
  logic       apb_core_in_reset;
  logic       apb_fabric_in_reset;

  tile_pll u_pll (
    .ref_clk (ref_clk),
    .enable  (pll_enable),
    .refdiv  (pll_refdiv),
    .fbdiv   (pll_fbdiv),
    .postdiv (pll_postdiv),
    .clk_out (pll_clk),
    .lock    (pll_lock)
  );

  clock_reset u_clock_reset (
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

  // REGISTERS
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [31:0] frame_cycles = 32'h1111_0001;
  logic [31:0] compute_cycles = 32'h2222_0002;
  logic [31:0] frame_count = 32'h3333_0003;
  logic        frame_busy = 1'b0;
  logic        frame_error_seen = 1'b1;
  logic        table_valid;
  logic [6:0]  table_entry;
  logic [2:0]  table_select;
  logic [63:0] table_data;
  logic        table_ready = 1'b0;

  apb_registers dut (
    .apb_clk              (apb_clk),
    .apb_rst_n            (apb_reset_n),
    .apb_handshake_rst_n  (apb_handshake_reset_n),
    .pll_control_rst_n    (pll_control_reset_n),
    .psel                 (psel),
    .penable              (penable),
    .pwrite               (pwrite),
    .paddr                (paddr),
    .pwdata               (pwdata),
    .prdata               (prdata),
    .pready               (pready),
    .pslverr              (pslverr),
    .test_mode            (test_mode),
    .pll_lock             (apb_pll_lock),
    .core_in_reset        (apb_core_in_reset),
    .fabric_in_reset      (apb_fabric_in_reset),
    .pll_enable           (pll_enable),
    .pll_refdiv           (pll_refdiv),
    .pll_fbdiv            (pll_fbdiv),
    .pll_postdiv          (pll_postdiv),
    .pll_sequence         (pll_sequence),
    .core_clk             (core_clk),
    .core_handshake_rst_n (core_handshake_reset_n),
    .frame_cycles         (frame_cycles),
    .compute_cycles       (compute_cycles),
    .frame_count          (frame_count),
    .frame_busy           (frame_busy),
    .frame_error_seen     (frame_error_seen),
    .table_valid          (table_valid),
    .table_entry          (table_entry),
    .table_select         (table_select),
    .table_data           (table_data),
    .table_ready          (table_ready)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    $display("ERROR %0t: %s", $realtime, what);
  endtask

  // TABLE WRITES
  // The distributor's stand-in takes a table write a few core cycles after it appears.
  int          table_writes = 0;
  logic [73:0] last_table;
  int          table_delay = 0;

  always @(posedge core_clk) begin
    table_ready <= 1'b0;
    if (table_valid && !table_ready) begin
      table_delay++;
      if (table_delay == 5) begin
        table_ready <= 1'b1;
        table_delay = 0;
        table_writes++;
        last_table = {table_data, table_select, table_entry};
      end
    end
  end

  // PLL INPUT WATCH
  // The dividers must never move while the enable is high.
  logic [11:0] dividers_before;
  always @(posedge apb_clk) begin
    dividers_before <= {pll_refdiv, pll_fbdiv, pll_postdiv};
  end
  always @(negedge apb_clk) begin
    if (pll_enable === 1'b1 && {pll_refdiv, pll_fbdiv, pll_postdiv} !== dividers_before) begin
      fail("PLL dividers changed while enabled");
    end
  end

  // APB MASTER
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error, output int waits);
    @(negedge apb_clk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = data;
    @(negedge apb_clk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < 200) begin
      @(negedge apb_clk);
      waits++;
    end
    rdata = prdata;
    error = pslverr;
    @(posedge apb_clk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] wanted, input logic wanted_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    access(1'b0, addr, '0, rdata, error, waits);
    if (waits >= 200) begin
      fail($sformatf("read of 0x%03h hangs", addr));
    end else if (error !== wanted_error || (!wanted_error && rdata !== wanted)) begin
      fail($sformatf("read of 0x%03h gave %h error %b, expected %h error %b", addr, rdata, error,
                     wanted, wanted_error));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic wanted_error);
    logic [31:0] rdata;
    logic error;
    int waits;
    access(1'b1, addr, data, rdata, error, waits);
    if (waits >= 200) begin
      fail($sformatf("write of 0x%03h hangs", addr));
    end else if (error !== wanted_error) begin
      fail($sformatf("write of 0x%03h gave error %b, expected %b", addr, error, wanted_error));
    end
  endtask

  // CORE HELD THROUGH THE SEQUENCE
  // Every core reset pin runs the PLL control's sequence, which disables the PLL, so the core
  // may leave reset only after the PLL has locked again, however short the pulse.
  realtime pin_fell_at = -1.0;
  realtime lock_rose_at = -1.0;
  int      early_ups = 0;

  always @(negedge core_rst_n) begin
    pin_fell_at = $realtime;
  end

  always @(posedge pll_lock) begin
    lock_rose_at = $realtime;
  end

  always @(posedge core_reset_n) begin
    if (lock_rose_at < pin_fell_at) begin
      early_ups++;
      fail("the core left reset before the PLL locked again after a core reset pin");
    end
  end

  // PLL RESET SEQUENCE CHECK
  // The core reset reaches the PLL control through a synchronizer, and the enable falls on the
  // first APB edge that sees it. The check then counts APB edges from the last one that saw the
  // reset to the dividers' change and to the enable.
  task automatic check_sequence(input string what);
    int edges;
    int load_edge;
    int enable_edge;
    logic [11:0] previous;
    edges = 0;
    load_edge = -1;
    enable_edge = -1;
    if (pll_control_reset_n !== 1'b0) begin
      @(negedge pll_control_reset_n);
      @(posedge apb_clk);
      #0.1;
      if (pll_enable !== 1'b0) begin
        fail({what, ": enable high after the first APB edge of the synchronized reset"});
      end
    end
    wait (pll_control_reset_n === 1'b1);
    if (pll_enable !== 1'b0) begin
      fail({what, ": enable high at the end of the reset"});
    end
    while (enable_edge < 0 && edges < 40) begin
      previous = {pll_refdiv, pll_fbdiv, pll_postdiv};
      @(posedge apb_clk);
      #0.1;
      edges++;
      if (load_edge < 0 && {pll_refdiv, pll_fbdiv, pll_postdiv} == {4'd1, 6'd14, 2'd0}
          && (previous != {4'd1, 6'd14, 2'd0} || edges == 2)) begin
        load_edge = edges;
      end
      if (pll_enable === 1'b1) begin
        enable_edge = edges;
      end
    end
    if (load_edge != 2) begin
      fail($sformatf("%s: dividers took their defaults at edge %0d after the reset, expected 2", what, load_edge));
    end
    if (enable_edge != load_edge + 4) begin
      fail($sformatf("%s: enable rose at edge %0d, expected %0d", what, enable_edge, load_edge + 4));
    end
  endtask

  initial begin
    logic [31:0] rdata;
    logic        error;
    int          waits;

    // POWER-UP
    #25;
    apb_presetn = 1'b1;
    fabric_rst_n = 1'b1;
    #20;

    // CORE REGISTER DURING CORE RESET: at once with PSLVERR
    access(1'b0, 12'h018, '0, rdata, error, waits);
    if (error !== 1'b1 || waits != 0) begin
      fail($sformatf("core register during reset: error %b after %0d waits", error, waits));
    end
    access(1'b1, 12'h028, 32'h1, rdata, error, waits);
    if (error !== 1'b1 || waits != 0 || table_writes != 0) begin
      fail("table write during core reset not refused at once");
    end
    expect_read(12'h000, 32'h5446_0001, 1'b0);
    expect_read(12'h004, 32'h0000_000A, 1'b0);

    // RESET SEQUENCE FROM POWER-UP
    core_rst_n = 1'b1;
    check_sequence("power-up");
    wait (core_reset_n === 1'b1);
    #100;
    expect_read(12'h004, 32'h0000_0009, 1'b0);
    expect_read(12'h008, 32'h0000_0E11, 1'b0);

    // MAP
    expect_read(12'h010, 32'h1111_0001, 1'b0);
    expect_read(12'h014, 32'h2222_0002, 1'b0);
    expect_read(12'h018, 32'h3333_0003, 1'b0);
    expect_read(12'h00C, 32'h0, 1'b1);
    expect_read(12'h001, 32'h0, 1'b1);
    expect_read(12'h02C, 32'h0, 1'b1);
    expect_read(12'h800, 32'h0, 1'b1);
    expect_write(12'h030, 32'h0, 1'b1);
    access(1'b0, 12'h018, '0, rdata, error, waits);
    if (waits < 2) begin
      fail("core register read answered without the handshake");
    end

    // TABLE LOAD WINDOW
    expect_write(12'h020, 32'h0000_0345, 1'b0);
    expect_read(12'h020, 32'h0000_0345, 1'b0);
    expect_write(12'h024, 32'hDEAD_BEEF, 1'b0);
    expect_read(12'h024, 32'hDEAD_BEEF, 1'b0);
    expect_write(12'h028, 32'h0123_4567, 1'b0);
    if (table_writes != 1 || last_table !== {64'h0123_4567_DEAD_BEEF, 3'd3, 7'h45}) begin
      fail($sformatf("table write %0d: %h", table_writes, last_table));
    end
    expect_read(12'h028, 32'h0, 1'b0);
    frame_busy = 1'b1;
    expect_write(12'h028, 32'h0123_4567, 1'b1);
    if (table_writes != 1) begin
      fail("table write during a frame reached the distributor");
    end
    frame_busy = 1'b0;

    // PLL CONTROL WRITES
    expect_write(12'h008, 32'h0000_0C11, 1'b1);   // fbdiv 12 while enabled
    expect_read(12'h008, 32'h0000_0E11, 1'b0);
    expect_write(12'h008, 32'h0000_0C10, 1'b1);   // disable and change at once
    expect_read(12'h008, 32'h0000_0E11, 1'b0);
    expect_write(12'h008, 32'h0000_0E10, 1'b0);   // disable
    expect_write(12'h008, 32'h0000_0C11, 1'b1);   // enable and change at once
    expect_write(12'h008, 32'h0001_0C20, 1'b0);   // refdiv 2, fbdiv 12, postdiv /2 while disabled
    expect_write(12'h008, 32'h0001_0C21, 1'b0);   // enable
    expect_read(12'h008, 32'h0001_0C21, 1'b0);
    wait (pll_lock === 1'b1);

    // SHORT CORE RESET NEAR AN APB EDGE: enable first, defaults two cycles later, then auto-enable
    @(posedge apb_clk);
    #9.9;
    core_rst_n = 1'b0;
    #0.3;
    core_rst_n = 1'b1;
    check_sequence("short core reset");
    expect_read(12'h008, 32'h0000_0E11, 1'b0);
    wait (core_reset_n === 1'b1);
    #100;

    // SHORT CORE RESET AT x14: the core's own reset would end within 13 ns, before the PLL
    // control has seen the pin, so the core must be held until the PLL has locked again.
    @(posedge apb_clk);
    #3.1;
    core_rst_n = 1'b0;
    #0.4;
    core_rst_n = 1'b1;
    check_sequence("short core reset at x14");
    wait (core_reset_n === 1'b1);
    #100;

    // APB RESET IN THE MIDDLE OF A CORE ACCESS
    fork
      access(1'b0, 12'h018, '0, rdata, error, waits);
      begin
        #22;
        apb_presetn = 1'b0;
        #10;
        apb_presetn = 1'b1;
      end
    join_any
    disable fork;
    psel = 1'b0;
    penable = 1'b0;
    #50;
    if (pll_enable !== 1'b1 || core_reset_n !== 1'b1) begin
      fail("APB reset reached the PLL or the core");
    end
    expect_read(12'h018, 32'h3333_0003, 1'b0);
    expect_read(12'h010, 32'h1111_0001, 1'b0);

    // ACCESS RIGHT AFTER AN APB RESET: the setup phase falls while the slave is still in reset
    @(negedge apb_clk);
    apb_presetn = 1'b0;
    #20;
    apb_presetn = 1'b1;
    expect_read(12'h000, 32'h5446_0001, 1'b0);
    apb_presetn = 1'b0;
    #20;
    apb_presetn = 1'b1;
    expect_read(12'h010, 32'h1111_0001, 1'b0);

    // CORE RESET DURING A CORE ACCESS: the access ends with PSLVERR
    fork
      access(1'b0, 12'h014, '0, rdata, error, waits);
      begin
        #12;
        core_rst_n = 1'b0;
        #40;
        core_rst_n = 1'b1;
      end
    join
    if (error !== 1'b1 || waits >= 200) begin
      fail($sformatf("core reset during an access: error %b waits %0d", error, waits));
    end
    wait (core_reset_n === 1'b1);
    #100;
    expect_read(12'h014, 32'h2222_0002, 1'b0);

    // TEST MODE: enable forced low
    test_mode = 1'b1;
    #1;
    if (pll_enable !== 1'b0) begin
      fail("PLL enable high in test mode");
    end
    test_mode = 1'b0;

    if (errors == 0) begin
      $display("PASS apb_registers_tb");
    end else begin
      $display("FAIL apb_registers_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL apb_registers_tb: watchdog");
    $finish;
  end

endmodule
