Tile power grid, fourth and fifth attempts at the drop
======================================================

The tile's whole run at 4f9c9b4 read the static drop on VSS at 2.569% (18 mV at ``u_slice_nw``) against the
tile's 2.5% share, with VDD passing (``runs/2026-12-22-tile-grid.rst``). We looked for what makes VSS worse than
VDD on a grid that is drawn the same for both nets.

Cause
-----

The bumps stand on a 40 um pitch (centres at 20 + 40k um), VDD and VSS alternating, and each bump feeds the M9
straps of its net that lie under its 16 um pad. With a VSS and VDD pair every 6 um, the straps' phase under a
bump column repeats every three columns (40 mod 6 = 4). Two columns in three had three VDD and two VSS straps
under the pad, and one column the reverse. Counted over the feed points in sign-off's source list:

.. list-table:: Bumps by the number of their net's M9 straps under the pad
   :header-rows: 1

   * - Grid
     - VDD: 3 / 2 / 1 straps
     - VSS: 3 / 2 / 1 straps
   * - pair every 6 um (60f7f62)
     - 56 / 34 / 7
     - 28 / 62 / 7
   * - pair every 6.154 um (80/13)
     - 42 / 48 / 7
     - 42 / 48 / 7

At 80/13 um, 40 um is six and a half pairs, so the phase flips from one column to the next and both nets get
three straps under half of the columns.

The router's drop analysis, scaled as in the earlier grid record (M8 and M9 at fifteen times the guess, each
slice at 196 mW), showed which layer carries the rest. With the straps balanced, VSS at the slices' pins was
still 5.4 mV above VDD. Halving M7's resistance lowered VSS by 4.7 mV, halving M8 and M9's by 3.0 mV, and halving
the vias' by 0.5 mV. The current from the nearer VDD bumps reaches the slices' pins on short M7 runs, and VSS's
on longer ones. The slices' macro grid had M7 straps 0.544 um wide every 2.7 um, and only the top's few crossing
nets use M7 there, so the straps were widened, first to 0.8 um and then to 0.608 um, the widest that the
kit's deck allows.

.. list-table:: Worst drop at the slices' supply pins, grid analysis on the floorplan (mV)
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - 60f7f62 (sign-off read VSS 18.0 mV)
     - 10.6
     - 17.5
   * - pairs every 6.154 um
     - 11.3
     - 16.7
   * - the same with M7 0.8 um wide over the slices (085c688)
     - 9.5
     - 13.4
   * - the same with M7 0.64 um wide
     - 10.6
     - 15.5
   * - the same with M7 0.608 um wide (1ef483d)
     - 10.8
     - 15.8

The tile of 085c688 routed with no router violation, and its whole sign-off run read the drop within the share
but failed drc: the 0.8 um straps broke rule M7.W.2 (at most 0.64 um wide) in 636 places::

    FAIL  drc          3 of 4 items passed, 4077 s
            fail rule/M7.W.2: 636 of 'Max. horizontal width of M7 : 640nm' at (228.06, 183.08) in tersoff_tile, ...

That run's drop figure (1.18%) does not count: the slice's GDS had been rebuilt with a new timestamp, so the
tile's levels check found no slice run on it and the slices entered the drop analysis with no power. The GDS is
now written without timestamps (c3f589c), and the slice was signed off again on it. The deck also bars an M7
width that is an even multiple of 32 nm (rule M7.W.3), 0.64 um among them, so the straps over the slices are
0.608 um wide (1ef483d). That tile routes with no router violation, and the flow's report gives setup +158.4 ps
at SS and hold +20.3 ps at FF.

Sign-off's whole run on it (``runs/2026-12-23-tile-signoff-3.rst``) reads VDD at 2.574% (18.0 mV) and VSS at
2.385% (16.7 mV), so the worst net changed from VSS to VDD and the worst figure stayed where it was. The analysis
above is not calibrated for M7: sign-off gives M7, M8 and M9 the same 0.401 ohm a square, and the analysis took
M7 from the platform's wire settings. The widened M7 therefore gained far less in sign-off than predicted, while
the balanced bumps took from VDD what they gave VSS. The miss stays listed after this fifth grid. The analysis
redone with sign-off's resistances is in ``runs/2026-12-23-tile-signoff-3.rst``.
