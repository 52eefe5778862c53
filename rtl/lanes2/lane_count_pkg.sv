// Triplet lanes per force slice for the two-lane tile.
package lane_count_pkg;

  localparam int LANES = 2;

endpackage
