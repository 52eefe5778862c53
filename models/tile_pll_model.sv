// Behavioural model of the tile PLL for simulation.
module tile_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [3:0] refdiv,
  input  logic [5:0] fbdiv,
  input  logic [1:0] postdiv,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LockCycles = 20;  // reference cycles from enable to lock

  realtime ref_edge;
  realtime ref_period;
  logic    ref_seen;
  int      lock_count;
  logic    locked;
  logic    oscillator;
  realtime half_period;
  realtime next_edge;

  initial begin
    ref_seen = 1'b0;
    ref_period = 0.0;
    locked = 1'b0;
    lock_count = 0;
    oscillator = 1'b0;
  end

  // REFERENCE PERIOD
  always @(posedge ref_clk) begin
    if (ref_seen) begin
      ref_period = $realtime - ref_edge;
    end
    ref_edge = $realtime;
    ref_seen = 1'b1;
  end

  // LOCK
  always @(posedge ref_clk or negedge enable) begin
    if (enable !== 1'b1) begin
      lock_count <= 0;
      locked <= 1'b0;
    end else if (lock_count < LockCycles) begin
      lock_count <= lock_count + 1;
      locked <= lock_count == LockCycles - 1;
    end
  end

  // A register that powers up at 1 is no enable: the reset clears it before software sets the dividers.
  always @(posedge enable) begin
    if ($realtime > 0 && (refdiv == 0 || fbdiv == 0)) begin
      $error("tile_pll: enabled with refdiv %0d and fbdiv %0d", refdiv, fbdiv);
    end
  end

  // Values that a simulator deposits at time 0 are not changes.
  always @(refdiv or fbdiv or postdiv) begin
    if (enable === 1'b1 && $realtime > 0) begin
      $error("tile_pll: divider inputs changed while enabled");
    end
  end

  // OUTPUT CLOCK
  // Edges are placed on the ideal time line, so the rounding to the time precision does not
  // add up and the mean frequency is exact.
  always begin
    wait (locked === 1'b1);
    next_edge = $realtime;
    while (locked === 1'b1) begin
      half_period = ref_period * refdiv * (1 << postdiv) / (2.0 * fbdiv);
      next_edge = next_edge + half_period;
      #(next_edge - $realtime);
      oscillator = !oscillator && locked === 1'b1;
    end
    oscillator = 1'b0;
  end

  assign lock = locked && enable === 1'b1;
  assign clk_out = oscillator && lock;

endmodule
