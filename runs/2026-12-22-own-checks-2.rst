Own checks on the levels of 1783015
===================================

We ran ``make -k checks check-floorplan`` on both levels routed at 1783015, after the changes of this round: the
slice's denser power grid, the tile's wider M8 and M9 and closer M7 over the slices, the tile's port buffers, the
shift-mode hold repair, the scan-enable tree held through placement and the 60 ps clock slew aim. Figures are at
the slow corner with 5% derates on the extracted wires and rest on the SRAMs' typical-only views, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - Before (87d0282, be73012)
     - 1783015
     - Limit
     - Verdict
   * - core insertion from ``u_pll/clk_out``
     - 579.0 ps
     - 600.9 ps
     - 650 ps
     - pass
   * - slice share, latest register
     - 284.2 ps
     - 289.3 ps
     - 280 ps
     - fail
   * - skew across slices
     - 5.1 ps
     - 3.2 ps
     - 120 ps
     - pass
   * - flat timing, func (SS setup, FF hold)
     - +23.7, +7.3 ps
     - +14.1, +3.8 ps
     - 0
     - pass
   * - flat timing, shift (SS hold, FF hold)
     - -28.0, -26.4 ps
     - +17.7, +3.8 ps
     - 0
     - pass
   * - SLVT share (slice, top, tile flat)
     - 12.69% slice, 12.99% tile flat
     - 12.53%, 16.61%, 12.99%
     - 35%
     - pass
   * - four-state run, unknown control outputs after reset
     - 0
     - 0 in 1,111 samples
     - 0
     - pass
   * - scan shift, chains and flops
     - 36, 107,576
     - 8 and 23,520 (slice), 36 and 107,576 (tile)
     - all
     - pass
   * - floorplan (utilization, aspect, channels, keep-out, pins, orientation, chains, layers)
     - pass
     - 62.87%, 0.2%, 11.99 um, all items pass
     - 63%, 10%, 12 um
     - pass

The PLL rail check reads the tile's whole sign-off run and failed here because that run did not exist yet.

The shift-mode hold now passes because the tile's clock-tree stage repairs hold a second time under the shift
constraints. The slice share grew by 5 ps: the clock tree now aims at 60 ps of slew instead of 70, which the
sign-off's 60 ps limit on register clock pins at the typical corner needs (five pins read 63.4 ps with the 70 ps
aim). A 90 ps aim, tried to save a level, gave 296.4 ps against 293.9 in the flow's report, so the share stays
a listed miss after three attempts.
