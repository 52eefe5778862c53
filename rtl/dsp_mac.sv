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
  localparam int DIGITS = 9;              // radix-4 digits of B
  localparam int ROW_W = A_WIDTH + 18;    // the product fits, so rows wrap at this width

  typedef logic [ROW_W-1:0] row_t;

  logic signed [24:0]        pre_full;
  logic signed [A_WIDTH-1:0] pre_sum;
  logic [18:0]               b_padded;
  logic [DIGITS-1:0]         digit_negative;
  logic [DIGITS-1:0]         digit_one;
  logic [DIGITS-1:0]         digit_two;
  logic        [1:0]         control_stage1;
  logic        [1:0]         control_stage2;
  logic        [1:0]         control_stage3;
  row_t                      rows [0:DIGITS-1];
  row_t                      level1 [0:5];
  row_t                      level2 [0:3];
  row_t                      level3 [0:2];
  row_t                      carry_next;
  row_t                      sum_row;
  logic [ROW_W-1:1]          carry_row;
  logic                      last_negative;
  row_t                      total;
  logic signed [42:0]        product;
  logic signed [47:0]        base;
  logic signed [47:0]        product_wide;

  // Carries of three rows, one place up.
  function automatic row_t carries(input row_t x, input row_t y, input row_t z);
    return row_t'({(x & y) | (x & z) | (y & z), 1'b0});
  endfunction

  // PRE-ADDER AND DIGITS OF B
  // Digit k is -2 b[2k+1] + b[2k] + b[2k-1]. It selects A or 2A, and a negative digit inverts its
  // row and adds a one at the row's lowest bit.
  assign pre_full = pre_subtract ? d - a : d + a;
  assign b_padded = {b, 1'b0};

  always_ff @(posedge clk) begin
    pre_sum <= pre_full[A_WIDTH-1:0];
    for (int k = 0; k < DIGITS; k++) begin
      digit_negative[k] <= b_padded[2*k+2];
      digit_one[k] <= b_padded[2*k+1] ^ b_padded[2*k];
      digit_two[k] <= (b_padded[2*k+2] & !b_padded[2*k+1] & !b_padded[2*k])
                      | (!b_padded[2*k+2] & b_padded[2*k+1] & b_padded[2*k]);
    end
    control_stage1 <= {accumulate, subtract};
  end

  // PARTIAL PRODUCTS
  // A 25 x 9 product with its carry-propagate add missed the cycle. The nine rows are now added in
  // carry-save form down to two, and the carry-propagate add waits for the next stage. The one of a
  // negative row goes into the free bit below the next row, and the last row's one into that add.
  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      row_t multiple;
      multiple = digit_one[k] ? row_t'(pre_sum) : digit_two[k] ? row_t'(pre_sum) << 1 : '0;
      rows[k] = (multiple ^ {ROW_W{digit_negative[k]}}) << (2 * k);
      if (k > 0) begin
        rows[k][2*k-2] = digit_negative[k-1];
      end
    end

    for (int g = 0; g < 3; g++) begin
      level1[2*g] = rows[3*g] ^ rows[3*g+1] ^ rows[3*g+2];
      level1[2*g+1] = carries(rows[3*g], rows[3*g+1], rows[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
      level2[2*g+1] = carries(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = carries(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    carry_next = carries(level3[0], level3[1], level3[2]);
  end

  always_ff @(posedge clk) begin
    sum_row <= level3[0] ^ level3[1] ^ level3[2];
    carry_row <= carry_next[ROW_W-1:1];
    last_negative <= digit_negative[DIGITS-1];
    control_stage2 <= control_stage1;
  end

  // PRODUCT
  assign total = sum_row + {carry_row, 1'b0} + (row_t'(last_negative) << (2 * DIGITS - 2));

  always_ff @(posedge clk) begin
    product <= 43'($signed(total));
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
