// Triplet lanes per force slice for the one-lane tile.
package lane_count_pkg;

  localparam int LANES = 1;

endpackage
