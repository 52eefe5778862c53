Own checks on the levels of 10abafe
===================================

We ran the project's checks (``make check-insertion check-skew check-slvt check-fourstate check-scan-shift
flat-timing check-floorplan``, and ``make check-pll-rail`` on the tile's whole sign-off run) on the slice as the
flow of e46f7b4 routes it and the tile routed at 1ef483d, which 153959a and 10abafe do not change. Figures are at
the slow corner with 5% derates on the extracted wires and rest on the SRAMs' typical-only views, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Check
     - 1783015
     - 10abafe
     - Limit
     - Verdict
   * - core insertion from ``u_pll/clk_out``
     - 600.9 ps
     - 587.7 ps
     - 650 ps
     - pass
   * - slice share, latest register
     - 289.3 ps
     - 285.5 ps
     - 280 ps
     - fail
   * - skew across slices
     - 3.2 ps
     - 3.3 ps
     - 120 ps
     - pass
   * - flat timing, func (SS setup, FF hold)
     - +14.1, +3.8 ps
     - +21.2, +8.5 ps
     - 0
     - pass
   * - flat timing, shift (SS hold, FF hold)
     - +17.7, +3.8 ps
     - +26.2, +8.5 ps
     - 0
     - pass
   * - SLVT share (slice, top, tile flat)
     - 12.53%, 16.61%, 12.99%
     - 13.86%, 15.79%, 14.07%
     - 35%
     - pass
   * - four-state run, unknown control outputs after reset
     - 0 in 1,111 samples
     - 0 in 1,111 samples
     - 0
     - pass
   * - scan shift, chains and flops
     - 8 and 23,520 (slice), 36 and 107,576 (tile)
     - 8 and 23,520 (slice), 36 and 107,576 (tile)
     - all
     - pass
   * - floorplan (utilization, aspect, channels, keep-out, pins, orientation, chains, layers)
     - 62.87%, 0.2%, 11.99 um, all items pass
     - 62.87%, 0.2%, 11.99 um, all items pass
     - 63%, 10%, 12 um
     - pass
   * - PLL rail (VDDPLL, VSSPLL)
     - not run (0.227%, 0.076% on 4f9c9b4's run)
     - 0.227%, 0.076%
     - 2%
     - pass

The slice share went down by 4 ps with the slice of e46f7b4, which repairs the scan-enable nets and the
chains' hold at the clock-tree stage, and the core insertion by 13 ps. We did not trace which change moved
the latest register. The share stays a listed miss after three
attempts (``signoff/pending``). The flat figures moved with the same slice and with the tile's hold repair of the scan inputs at its
routing stage.
