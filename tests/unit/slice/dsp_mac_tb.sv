// DSP element against the arithmetic of the specification, with random operands.
module dsp_mac_tb;

  logic clk = 1'b0;
  logic signed [24:0] d;
  logic signed [24:0] a;
  logic signed [17:0] b;
  logic pre_subtract;
  logic accumulate;
  logic subtract;
  logic signed [47:0] c;
  logic signed [47:0] p;
  logic signed [47:0] p_narrow;
  logic signed [47:0] p_plain;
  logic signed [47:0] product [0:7];
  logic [1:0] control [0:7];
  logic signed [47:0] expected;
  logic signed [47:0] expected_narrow;
  int errors = 0;
  int checks = 0;

  always #5 clk = ~clk;

  dsp_mac u_full (.clk(clk), .d(d), .a(a), .b(b), .pre_subtract(pre_subtract), .accumulate(accumulate),
                  .subtract(subtract), .c(c), .p(p));

  // The narrow element sees operands that fit its width: D = 0 and an 18-bit A.
  dsp_mac #(.A_WIDTH(18)) u_narrow (.clk(clk), .d('0), .a(25'($signed(a[17:0]))), .b(b), .pre_subtract(1'b0),
                                    .accumulate(accumulate), .subtract(subtract), .c(c), .p(p_narrow));

  // The plain element only multiplies.
  dsp_mac #(.POST_ADD(1'b0)) u_plain (.clk(clk), .d(d), .a(a), .b(b), .pre_subtract(pre_subtract),
                                     .accumulate(accumulate), .subtract(subtract), .c(c), .p(p_plain));

  function automatic logic signed [47:0] reference(logic signed [24:0] dd, logic signed [24:0] aa,
                                                   logic signed [17:0] bb, logic sub_pre);
    logic signed [24:0] pre;
    pre = sub_pre ? dd - aa : dd + aa;
    return 48'(pre) * 48'(bb);
  endfunction

  initial begin
    expected = '0;
    expected_narrow = '0;
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge clk);
      d = 25'($urandom);
      a = 25'($urandom);
      b = 18'($urandom);
      if (cycle % 7 == 0) begin
        a = 25'h1000000;
        b = 18'h20000;
      end
      pre_subtract = 1'($urandom);
      accumulate = (cycle > 3) && (($urandom % 3) == 0);
      subtract = 1'($urandom);
      product[cycle % 8] = reference(d, a, b, pre_subtract);
      control[cycle % 8] = {accumulate, subtract};
      c = {$urandom, $urandom};
      a_history[cycle % 8] = a;
      b_history[cycle % 8] = b;
      @(posedge clk);
      #1;
      // P now holds the operation of three cycles ago, with this cycle's C.
      if (cycle >= 3) begin
        automatic int k = (cycle - 3) % 8;
        automatic logic signed [47:0] narrow_product = 48'($signed(a_history[k][17:0])) * 48'(b_history[k]);
        automatic logic signed [47:0] base = control[k][1] ? expected : c;
        automatic logic signed [47:0] base_narrow = control[k][1] ? expected_narrow : c;
        expected = control[k][0] ? base - product[k] : base + product[k];
        expected_narrow = control[k][0] ? base_narrow - narrow_product : base_narrow + narrow_product;
        checks++;
        if (p !== expected || p_narrow !== expected_narrow || p_plain !== product[k]) begin
          errors++;
          if (errors < 5) begin
            $display("BENCH FAIL cycle %0d: p %h want %h, narrow %h want %h, plain %h want %h", cycle, p,
                     expected, p_narrow, expected_narrow, p_plain, product[k]);
          end
        end
      end
    end
    $display("dsp_mac: %0d results checked", checks);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  logic signed [24:0] a_history [0:7];
  logic signed [17:0] b_history [0:7];

endmodule
