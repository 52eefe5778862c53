// Random reads and writes on one SRAM wrapper, compared with a reference array.
module sram_checker #(
  parameter int    Width    = 32,
  parameter int    AddrBits = 8,
  parameter int    Cycles   = 4000,
  parameter string Name     = "sram"
) (
  input  logic                clk,
  output logic                ce,
  output logic                we,
  output logic [AddrBits-1:0] addr,
  output logic [Width-1:0]    wdata,
  input  logic [Width-1:0]    rdata,
  output int                  errors,
  output int                  checks,
  output logic                done
);

  localparam int Depth = 1 << AddrBits;

  logic [Width-1:0] reference [Depth];
  logic [Width-1:0] expected;
  logic             expected_valid;
  logic             or_writes;

  // A word of random bits, about half of them ones.
  function automatic logic [Width-1:0] random_word();
    logic [Width-1:0] word;
    for (int bit_index = 0; bit_index < Width; bit_index += 32) begin
      word = {word, 32'($urandom)};
    end
    return word;
  endfunction

  // Drives one cycle at the falling edge and works out what the rising edge must give.
  task automatic drive(input logic chip_enable, input logic write_enable,
                       input logic [AddrBits-1:0] address, input logic [Width-1:0] data,
                       input logic known);
    @(negedge clk);
    if (expected_valid) begin
      checks++;
      if (rdata !== expected) begin
        errors++;
        if (errors <= 5) begin
          $display("%s: addr %0d read %h, expected %h", Name, addr, rdata, expected);
        end
      end
    end
    ce = chip_enable;
    we = write_enable;
    addr = address;
    wdata = data;
    if (chip_enable) begin
      expected = reference[address];
      expected_valid = known;
      if (write_enable) begin
        reference[address] = or_writes ? reference[address] | data : data;
      end
    end
  endtask

  initial begin
    or_writes = $test$plusargs("bad");
    errors = 0;
    checks = 0;
    done = 1'b0;
    expected_valid = 1'b0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;

    // FILL
    for (int index = 0; index < Depth; index++) begin
      drive(1'b1, 1'b1, AddrBits'(index), random_word(), 1'b0);
    end

    // REPLACE AND READ BACK
    drive(1'b1, 1'b1, '0, '1, 1'b1);
    drive(1'b1, 1'b1, '0, '0, 1'b1);
    drive(1'b1, 1'b0, '0, '0, 1'b1);
    drive(1'b0, 1'b0, '0, '1, 1'b1);
    drive(1'b0, 1'b1, '0, '1, 1'b1);
    drive(1'b1, 1'b0, '0, '1, 1'b1);

    // RANDOM TRAFFIC
    // Half of the accesses go to eight addresses, so writes and reads of one word meet often.
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      logic [AddrBits-1:0] address;
      address = ($urandom % 2 == 0) ? AddrBits'($urandom % 8) : AddrBits'($urandom);
      drive($urandom % 4 != 0, $urandom % 5 < 2, address, random_word(), 1'b1);
    end
    drive(1'b0, 1'b0, '0, '0, 1'b1);
    done = 1'b1;
  end

endmodule
