`timescale 1ns/1ps
module force_sink (
  input  logic         clk,
  input  logic         valid,
  input  logic [255:0] data,
  output logic         ready
);

  localparam int MAX_BEATS = 4096;
  localparam int REPORT_LIMIT = 12;

  logic [255:0] expected [MAX_BEATS];
  int           count = 0;          // beats expected so far
  int           received = 0;       // beats taken
  int           checked = 0;        // beats taken over the whole run
  int           errors = 0;
  int           ready_percent = 100;
  realtime      last_at = 0.0;
  logic         hold_check = 1'b1;   // cleared by the bench around resets
  logic         armed = 1'b0;        // set by the bench once the fabric reset has acted
  logic         tolerate = 1'b0;     // a beat that differs counts in differed, not as an error
  int           differed = 0;
  logic         waiting = 1'b0;      // a beat was offered and not taken
  logic [255:0] waiting_data = '0;

  initial begin
    ready = 1'b1;
    for (int i = 0; i < MAX_BEATS; i++) begin
      expected[i] = '0;
    end
  end

  // EXPECTATIONS
  task automatic append(input string path, input int beats, output int first);
    first = count;
    $readmemh(path, expected, count, count + beats - 1);
    count += beats;
  endtask

  task automatic append_beat(input logic [255:0] beat);
    expected[count] = beat;
    count++;
  endtask

  task automatic clear();
    count = 0;
    received = 0;
  endtask

  // An aborted frame is sent again from its first beat, so its expectations start over there.
  task automatic restart(input int first);
    received = first;
  endtask

  // Beats still expected from a frame that a reset has lost.
  task automatic abandon();
    count = received;
  endtask

  function automatic logic error_seen(input int first, input int last);
    logic seen;
    seen = 1'b0;
    for (int i = first; i < last; i++) begin
      seen |= expected[i][155];
    end
    return seen;
  endfunction

  // CHECK
  // valid and data come from flops, so what is seen on the falling edge is what the next
  // rising edge transfers along with the ready set here. A beat offered and not taken must stay.
  always @(negedge clk) begin
    if (armed && hold_check && waiting && !(valid && data == waiting_data)) begin
      errors++;
      if (errors <= REPORT_LIMIT) begin
        $display("ERROR %0.1f ns: force beat %0d withdrawn or changed before it was taken", $realtime,
                 received);
      end
    end
    ready = (ready_percent >= 100) || ($urandom_range(99) < ready_percent);
    waiting = valid && !ready;
    waiting_data = data;
    if (armed && valid && ready) begin
      last_at = $realtime;
      if (received >= count) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR %0.1f ns: force beat with no frame expecting it: atom %0d last %0b error %0b",
                   $realtime, data[153:144], data[154], data[155]);
        end
      end else if (data !== expected[received] && tolerate) begin
        differed++;
      end else if (data !== expected[received]) begin
        errors++;
        if (errors <= REPORT_LIMIT) begin
          $display("ERROR %0.1f ns: force beat %0d differs", $realtime, received);
          $display("  expected atom %0d last %0b error %0b fx %h fy %h fz %h rest %h",
                   expected[received][153:144], expected[received][154], expected[received][155],
                   expected[received][47:0], expected[received][95:48], expected[received][143:96],
                   expected[received][255:156]);
          $display("  got      atom %0d last %0b error %0b fx %h fy %h fz %h rest %h",
                   data[153:144], data[154], data[155], data[47:0], data[95:48], data[143:96],
                   data[255:156]);
        end
      end
      received++;
      checked++;
    end
  end

endmodule
