Slice power grid for the 0.5% drop share
========================================

The first whole sign-off of the slice (be73012) read a static drop of 1.256% on VDD and 1.138% on VSS against the
slice's 0.5% share, with the worst point at ``clkbuf_3_0_0_core_clk`` (50.382, 121.77). That grid had M5 and M6
straps every 5.4 um over one-track M1 and M2 rails.

The drop analysis of the router on the same routed slice, with the kit's layer resistances, 0.15 activity on every
net and the SRAMs at their Liberty power (4 mW), found the same worst point, at 11.5 mV against sign-off's 8.79 mV.
We used it to compare grids on one placed database, rebuilding only the grid. The worst points are large clock
buffers at the ends of rows beside an SRAM column: the rows stop 2 um short of the column, the core grid stopped at
the SRAM grid's 2 um halo, and the nearest M5 strap was up to 5 um away, on one side only. The drop is mostly along
the rails and through the single-cut stacks from M2 to M5, so what counts is how close the next stack is.

.. list-table:: Worst drop of the grid analysis on one placed slice (mV, logic and SRAM pins)
   :header-rows: 1

   * - M5 pitch
     - M6 pitch
     - SRAM grid halo
     - VDD logic
     - VSS logic
     - VDD SRAM
     - VSS SRAM
   * - 5.4
     - 5.4
     - 2 um
     - 11.51
     - 11.66
     - 10.97
     - 10.21
   * - 2.7
     - 2.7
     - 2 um
     - 5.44
     - 5.79
     - 4.22
     - 5.44
   * - 2.7
     - 2.7
     - none
     - 5.44
     - 4.15
     - 1.24
     - 1.09
   * - 1.8
     - 3.6
     - none
     - 4.81
     - 3.33
     - 1.11
     - 0.99
   * - 1.35
     - 5.4
     - none
     - 3.53
     - 3.14
     - 1.53
     - 1.44

M3 straps every 1.08 um, joined to the rails, took the logic figure at M5 and M6 pitches of 2.7 um to 3.3 mV but
cost a fifteenth of M3, where the cells' pins are reached, so we kept to M5. We chose M5 every 1.35 um with M6
unchanged at 5.4 um and the core grid up to each SRAM's edge (0eb3132). M6 stays as it was because it is the only
layer that crosses the SRAM columns.

The routed slice of 0eb3132 reads 3.89 mV on VDD and 3.58 mV on VSS in the same analysis, against 11.5 and 11.7 mV
before. Scaled by sign-off's ratio on the old grid (8.79 over 11.5), that is about 3.0 mV or 0.43%, an estimate;
sign-off's own figure comes from the whole run of the slice at this commit.

Global routing overflowed adjusted capacity by two to five tracks on gcell edges at the SRAM columns' pin edges,
with free tracks left, for every grid tried (1.35 to 5.4 um), so the cause is the pin edges, not the grid. The
flow now lets eight such tracks stand and holds back less of M3 to M5, whose stacks the grid blocks. The detailed
router closed them.

.. list-table:: Routed slice
   :header-rows: 1

   * - Commit
     - Setup (SS)
     - Hold (FF)
     - Global route overflow
     - Router violations
     - Utilization
   * - be73012
     - +20.3
     - +6.0
     - 2
     - 0
     - 63%
   * - 0eb3132
     - +18.9
     - +6.9
     - 3, then 5 in the routing stage
     - 0
     - 63%

Slack is the flow's own report at the routing stage (ps). The slice's clock tree after repair reads 293.9 ps of
insertion at SS in the clock-tree stage of 0eb3132; the clock share against 280 ps stays a listed miss.
