// Pre-add, multiply and add or accumulate in four pipeline stages, the one arithmetic element of the slice.
module dsp_mac #(
  parameter int A_WIDTH  = 25,      // bits of the pre-adder result that reach the multiplier
  parameter bit POST_ADD = 1'b1     // 0 where C is zero and P never accumulates or subtracts
) (
  input  logic               clk,
  input  logic signed [24:0] d,
  input  logic signed [24:0] a,
  input  logic signed [17:0] b,
  input  logic               pre_subtract,   // D - A instead of D + A
  input  logic               accumulate,     // add to P instead of C
  input  logic               subtract,       // subtract the product
  input  logic signed [47:0] c,              // taken three cycles after a, b and d
  output logic signed [47:0] p
);

  // An instance whose pre-adder result always fits A_WIDTH bits sets A_WIDTH, so that
  // the multiplier is built for that width. The product is the same bit for bit.
  logic signed [24:0]        pre_full;
  logic signed [A_WIDTH-1:0] pre_sum;
  logic        [17:0]        b_stage1;
  logic        [1:0]         control_stage1;
  logic        [1:0]         control_stage2;
  logic        [1:0]         control_stage3;
  logic signed [A_WIDTH+9:0] partial_low;
  logic signed [A_WIDTH+8:0] partial_high;
  logic signed [42:0]        product;
  logic signed [47:0]        base;
  logic signed [47:0]        product_wide;

  // PRE-ADDER
  assign pre_full = pre_subtract ? d - a : d + a;

  always_ff @(posedge clk) begin
    pre_sum <= pre_full[A_WIDTH-1:0];
    b_stage1 <= b;
    control_stage1 <= {accumulate, subtract};
  end

  // PARTIAL PRODUCTS
  // The low nine bits of B are unsigned, so that half gets a zero sign bit.
  always_ff @(posedge clk) begin
    partial_low <= pre_sum * $signed({1'b0, b_stage1[8:0]});
    partial_high <= pre_sum * $signed(b_stage1[17:9]);
    control_stage2 <= control_stage1;
  end

  // PRODUCT
  always_ff @(posedge clk) begin
    product <= 43'(partial_low) + (43'(partial_high) <<< 9);
    control_stage3 <= control_stage2;
  end

  // POST-ADDER
  assign base = control_stage3[1] ? p : c;
  assign product_wide = 48'(product);

  always_ff @(posedge clk) begin
    if (!POST_ADD) begin
      p <= product_wide;
    end else if (control_stage3[0]) begin
      p <= base - product_wide;
    end else begin
      p <= base + product_wide;
    end
  end

endmodule
