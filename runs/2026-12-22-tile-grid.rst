Tile power grid for the 2.5% drop share
=======================================

The first whole sign-off of the tile (be73012) read a static drop of 5.75% on VDD (40.3 mV at ``u_slice_nw``,
116.37, 426.219) and 6.11% on VSS (42.8 mV at ``u_slice_nw``) against the tile's 2.5% share. That grid had M7
straps every 10.8 um, M8 and M9 straps 1.6 um wide with a pair every 8 um, and four feed points on each strap
under a bump pad.

We compared grids with the router's drop analysis on the tile's floorplan and placed databases, with the bumps'
feed points as sources, each slice at 148 mW (the cells' power of the slice's sign-off run at 0eb3132, without
its SRAMs), the SRAMs at 3 mW and the top's cells at 0.15 activity. With the kit's figures for M8 and M9 the analysis finds the worst
point at the same slice pin node as sign-off, but only 5.5 mV there. The platform gives M8 and M9 no
resistance, and our figure for them is a guess, so we scaled it until the analysis read sign-off's 40 mV on
VDD: twenty times the guess did. Under that scaling the drop at the slices' pins depends mostly on how the
current spreads above them, on M7, M8 and M9.

.. list-table:: Worst drop at the slices' supply pins, grid analysis with M8 and M9 scaled to sign-off's VDD figure (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Commit
   * - M7 every 10.8 um, M8 and M9 1.6 um every 8 um, 4 feed points a strap
     - 39.9
     - 28.9
     - be73012
   * - M8 and M9 2 um (their widest) every 6 um, 7 feed points a strap
     - 20.4
     - 28.2
     - 4fb78e3
   * - the same with M7 every 5.4 um
     - 12.6
     - 20.2
     -
   * - the same with M7 every 2.7 um over the slices, 5.4 um over the spine
     - 8.9
     - 14.2
     - 7adaae2
   * - M7 every 2.7 um over everything
     - 8.3
     - 13.7
     -

The tile of 7adaae2 routed globally with no overflow, but the detailed router left 33 violations (metal spacing
and end-of-line keep-out on M6 at x = 313.3 um, between y = 240 and 381 um). The added M7 straps over the spine
put one strap beside the east slices' pin edge, and the spine's M6 straps ran out to it, into the path of the
slices' port wires. The grid of the next commit keeps M7 every 10.8 um over the spine and every 2.7 um over the
slices. With each slice at its whole sign-off power (196 mW, SRAMs included) and M8 and M9 scaled to fifteen
times the guess, which is the same calibration at that power, the analysis reads 10.6 mV (VDD) and 17.5 mV (VSS)
at the slices' pins for that grid.

Sign-off read VSS worse than VDD on the first grid (42.8 against 40.3 mV), where the analysis read it better,
so the VSS figures here are the least certain. The spine keeps M7 every 5.4 um, since the ring's 513 nets run
on M7 over it. Sign-off's own figure for the last grid comes from the tile's next whole run.

Sign-off on the grid of 60f7f62
-------------------------------

The tile's whole run at 4f9c9b4 (``runs/2026-12-22-tile-signoff-2.rst``) read the drop as follows::

    FAIL  ir           3 of 4 items passed, 2378 s
            fail drop/VSS: 2.5689 % (at most 2.5), 18 mV at u_slice_nw (116.37, 423.903)

VDD passes, and VSS misses the tile's 2.5% share by 0.07 points, against 6.11% on the first grid. The analysis
had predicted 17.5 mV on VSS for this grid, sign-off read 18 mV. This is the third grid that was tried for the
tile's share (4fb78e3, 7adaae2 and 60f7f62), so the miss stays listed with this figure. The rest of the
specification's 3% per rail is the slice's share, where the slice reads 0.361%, so the two levels together drop
at most 2.93% on VSS. The VSS bumps lost near the PLL corner, which the plan takes out of the core grid, leave
the south-west slices fed from fewer VSS than VDD bumps; closer M7 straps over the slices' VSS pins, or M7
straps of twice the width there, are the next steps.
