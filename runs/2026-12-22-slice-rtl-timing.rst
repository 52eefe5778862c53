Slice timing in the RTL
=======================

The first placements traced the slice's misses to three places in the RTL: the unregistered reset port, the
clock-gate enables behind it, and the partial-product stage of the DSP element. We changed all three and
placed the two-lane slice once with the flow at 79a5b54 (``make slice-place``). For the comparison we placed
the RTL from before the changes (85c7419) with the same flow.

Changes
-------

- The reset port goes into one flop for each unit (feed port, control, pair unit, bond-order unit, each lane,
  both accumulators), so its 357 ps budget ends at the slice edge. The slice follows a reset one cycle later,
  and the bank clear after it is unchanged.
- Each of the 100 clock gates takes its enable from a flop of its own. The stage and hold gates are set from
  the next tick, the gates of the force sums from the inputs of the merged port, and those of the register
  sets from the copy grants and the bond-order results a cycle ahead. Writes to the angular table and the
  move of staged bond-order results into the force set are registered and land a cycle later, which slice
  control already allows for.
- The DSP element registers the radix-4 digits of B with the pre-adder result, reduces the nine digit rows in
  carry-save form to a sum and a carry row in the partial-product stage, and leaves their carry-propagate add
  to the product stage. The latency stays four cycles, so no user of the element changed. Synthesized alone
  at a 400 ps clock, the stage ends about 100 ps earlier than the two 25 x 9 halves (-53 against -155 ps
  before repair). Three 25 x 6 groups, tried first, gained nothing there, since each still ends in its own
  carry-propagate add.

The slice unit tests pass at both lane counts. Every run without back-pressure takes exactly one cycle more
than before, and the runs with back-pressure differ by a few cycles because their random stalls fall on other
cycles.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (85c7419)
     - After (cb94b74)
   * - Cells after synthesis
     - 95,767
     - 95,411
   * - Registers
     - 22,475
     - 23,520
   * - Cell area, without scan (um2)
     - 14,603
     - 14,989
   * - Synthesis estimate (ps)
     - -4
     - +16
   * - Placed instances
     - 108,825
     - 107,725
   * - Utilization
     - 62.97%
     - 62.84%
   * - WNS (ps)
     - -76.4
     - +22.2
   * - TNS (ps)
     - -19,049
     - 0
   * - Global route overflow
     - 526
     - 1,225

The worst path of the placed slice is now the post-adder of a bond-order element::

    0.0 ^ u_bond.u_t3.control_stage3[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    ...
    622.9   data arrival time   u_bond.u_t3.p[46]$_DFF_P_/D
     22.2   slack (MET)

The larger cell area makes the slice outline 224.10 x 231.93 um, against 222.48 x 230.31 um for the old RTL
with the same flow, and the tile floorplan has to follow it. Global route overflow went from 526 to 1,225
gcell edges (709 on M6, 440 on M3). The tightest gcell is still at 105%, and no part of the die is over 100%.

Not run: clock tree, routing, hold, the one-lane slice and the equivalence of the placed netlist.
