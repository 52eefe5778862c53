`timescale 1ns/1ps
module apb_master (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam int WAIT_LIMIT = 300;

  realtime sample_after = 1.0;  // after the falling edge, ahead of the rising edge
  realtime idle_since = -1.0;
  int hangs = 0;
  int accesses = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // ONE TRANSFER
  // Inputs change on the falling edge, so the slave sees them settled on the rising edge
  // whatever its clock tree does. With at_once set the caller stands on a falling edge and the
  // setup phase starts there. A transfer ends early when presetn falls.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                        input logic at_once, output logic [31:0] rdata, output logic error,
                        output int waits, output logic aborted);
    rdata = '0;
    error = 1'b0;
    waits = 0;
    aborted = 1'b0;
    if (!at_once && $realtime != idle_since) begin
      @(negedge pclk);
    end
    accesses++;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : $urandom;
    @(negedge pclk);
    penable = 1'b1;
    forever begin
      #(sample_after);
      if (!presetn) begin
        aborted = 1'b1;
        break;
      end
      if (pready) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        hangs++;
        aborted = 1'b1;
        $display("ERROR %0.1f ns: APB %s at 0x%03h has waited %0d cycles without PREADY",
                 $realtime, write ? "write" : "read", address, waits);
        break;
      end
      @(negedge pclk);
    end
    if (!aborted) begin
      rdata = prdata;
      error = pslverr;
      @(negedge pclk);
    end
    psel = 1'b0;
    penable = 1'b0;
    idle_since = $realtime;
  endtask

endmodule
