`timescale 1ns/1ps
module atom_source (
  input  logic         clk,
  output logic         valid,
  output logic [255:0] data,
  input  logic         ready
);

  localparam int FRAME_BEATS = 1 + 512 + 683;  // header, 1,024 atoms, 4,096 list words
  localparam int MAX_BEATS   = 3 * FRAME_BEATS;

  logic [255:0] beats [MAX_BEATS];
  realtime      taken_at [MAX_BEATS];
  int           count = 0;         // beats loaded
  int           position = 0;      // next beat to send
  int           gap_percent = 0;   // chance of an idle cycle before a beat
  int           gap_period = 0;    // valid low in every such cycle, a waiting beat included
  int           gap_phase = 0;
  logic         stop = 1'b0;
  logic         busy = 1'b0;

  initial begin
    valid = 1'b0;
    data = '0;
    for (int i = 0; i < MAX_BEATS; i++) begin
      beats[i] = '0;
      taken_at[i] = 0.0;
    end
  end

  function automatic int frame_beats(input logic [255:0] header);
    int atoms;
    int words;
    atoms = int'(header[10:0]);
    words = int'(header[44:32]);
    return 1 + (atoms + 1) / 2 + (words + 5) / 6;
  endfunction

  // LOADING
  // A file of frames is appended after those already loaded; first is where its first header lands.
  task automatic append(input string path, input int length, output int first);
    first = count;
    $readmemh(path, beats, count, count + length - 1);
    count += length;
  endtask

  task automatic clear();
    count = 0;
    position = 0;
  endtask

  function automatic logic [255:0] noise();
    logic [255:0] value;
    for (int w = 0; w < 8; w++) begin
      value[w*32 +: 32] = $urandom;
    end
    return value;
  endfunction

  // SENDING
  // Drives on the falling edge. The ready seen there is what the next rising edge samples, since
  // ready comes from a flop, so valid && ready decides the transfer one half cycle ahead. With
  // at_once set the caller stands on a falling edge and the first beat is offered there.
  task automatic send(input int from, input int to, input logic at_once);
    logic took;
    logic offer;
    logic idle;
    int   cycle;
    busy = 1'b1;
    cycle = 0;
    position = from;
    took = 1'b0;
    forever begin
      if (!at_once) begin
        @(negedge clk);
      end
      at_once = 1'b0;
      if (took) begin
        position++;
      end
      if (stop || position >= to) begin
        valid = 1'b0;
        data = noise();
        break;
      end
      offer = gap_period > 0 || !valid || took;
      idle = 1'b0;
      if (gap_period > 0) begin
        idle = cycle % gap_period == gap_phase;
        cycle++;
      end else if (offer && gap_percent > 0) begin
        idle = $urandom_range(99) < gap_percent;
      end
      if (offer) begin
        valid = !idle;
        data = idle ? noise() : beats[position];
      end
      took = valid && ready;
      if (took) begin
        taken_at[position] = $realtime;
      end
    end
    busy = 1'b0;
  endtask

endmodule
