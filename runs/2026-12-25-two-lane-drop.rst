Two-lane tile drop, third grid
==============================

The two-lane tile had missed its static drop share twice on the RTL before the repairs (VSS 2.760% and 2.682%
against 2.6%, ``runs/2026-12-24-two-lane-layout.rst``), with VSS 3 to 5 mV above VDD in every slice. Both
two-lane levels were built again from the repaired RTL (41e184e) and judged with sign-off's power, ir,
electrical and slack checks, each in a folder of its own. Every drop figure here rests on the SRAMs' typical
views and is an estimate.

Layout on the repaired RTL
--------------------------

The slice synthesized to 98,437 cells (24,124 registers) and the floorplan stage sized it to 226.26 x 234.09
um (15,508 um2 of cells, 1,759 of scan flops, 14,085 of SRAMs, 62.94% expected, 62.75% placed). The tile
follows at 545.62 x 546.48 um (aspect 0.998, channel 11.940 um, bumps from 12.808 and 13.240 um), and its top
synthesized to 51,766 cells. The slice ran from synthesis to its views in 2 min 27 s and the tile flow in
3 min 14 s on eight threads.

The committed grid did not route at this size: the router left 32 shorts and spacing faults at the west slices'
spine edge. The core grid's first M7 pair stood 0.108 um from those slices, and the spine's M6 straps, which run
out to the first M7 strap of their net, passed the slices' M4 port pins. Where a pair would come within 2 um of
a slice, the spine's pairs are now centred in the spine (from 5.776 um). The one-lane die has 2.26 um there and
keeps its pairs.

Cause of the gap between the nets
---------------------------------

Sign-off's solver feeds each slice's current in at one point of each M6 supply pin, on the slice's vertical
centre line. A net's drop therefore grows with the length of M6 pin (0.288 um wide, about 1.3 ohm a micron)
between that line and the net's nearest M7 strap. The slice straps' phase followed the slice width modulo
2.7 um:

.. list-table::
   :header-rows: 1

   * - Slice width
     - VDD strap from the line
     - VSS strap from the line
     - Worse net
   * - 224.10 um (two lanes, RTL before the repairs)
     - 0.15 um
     - 1.31 um
     - VSS, by 3 to 5 mV
   * - 226.26 um (two lanes, repaired RTL), and 210.06 um (one lane)
     - 0.93 um
     - 0.23 um
     - VDD

In the run before the fix the VSS strap 0.23 um from the line carried 189 to 196 mA through its M6-M7 vias,
and VDD split 133 mA at 0.93 um and 79 to 91 mA at 1.77 um. Via counts over each slice are nearly equal for
the two nets (M6-M7 3,526 and 3,569 arrays, M7-M8 3,154 each, M8-M9 1,368 and 1,406), and each net has 96
bumps, so neither explains the gap.

Fix
---

On any slice but the frozen one-lane slice, the two straps of a pair stand 0.096 um apart (the LEF allows
0.072 um, and 0.096 is on the 32 nm grid), and one pair is centred on the slice's centre line, so both nets
lie 0.352 um from it. pdngen draws a strap whose centre lies inside the slice even where it runs past the edge,
and such a strap across the spine edge left 39 router faults, so M7 is blocked along each slice's east and
west edges while the grid is built. The one-lane slice keeps the phase it was signed off with, and the one-lane
tile's floorplan DEF is byte for byte the one of the present one-lane layout, with its feed points equal to
``signoff/tile_power.toml``.

.. list-table::
   :header-rows: 1

   * - Grid (run folder under ``build/signoff/``)
     - VDD worst
     - VSS worst
     - VDD mV sw, nw, se, ne
     - VSS mV sw, nw, se, ne
   * - committed slice straps, spine fix (``tile_two_lane_before``)
     - 2.760%, 19.3 mV, fail
     - 2.118%, 14.8 mV
     - 19.07, 19.32, 17.70, 18.12
     - 13.94, 14.57, 14.25, 14.82
   * - each side's pair leaning to its weaker net (``tile_two_lane_fix3``, not kept)
     - 2.389%
     - 2.491%
     - 14.69, 14.80, 16.32, 16.72
     - 16.83, 17.43, 14.23, 14.79
   * - pair centred on the line (``tile_two_lane_after``, kept)
     - 2.433%, 17.0 mV
     - 2.400%, 16.8 mV
     - 16.84, 17.03, 15.51, 15.88
     - 15.71, 16.30, 16.33, 16.80

The leaning variant needed a second grid and was worse at its worst slice (17.4 mV against 17.0), so it was
not kept. A gap of 0.5 to 0.9 mV remains between the west and east slices, from the nearest bump column: the
west slices' centre line is 15.4 um from a column whose pads cover three VSS and two VDD straps, the east
slices' 15.9 um from one with three VDD and two VSS. The fix answers the solver's point feed at the pins. A real
slice draws its current over its whole area, so the physical gain is smaller.

Kept run::

    FAIL  ir           4 of 5 items passed
            fail pending/drop/VSS: nothing fails under the pending row tile_two_lane:ir:drop/VSS: remove the row

The only failure was the pending row, under which nothing failed any more, and the row has been removed.
Electrical passed 13 of 13 and slack 42 of 42 (setup +53.8 ps at SS, hold +5.3 ps at FF), power 890.8 mW with
each slice counted at 199.6 mW from its own power run, VDDPLL 0.227% and VSSPLL 0.076%. A first tile run was
stopped and not used: the slice's report from a run of ``--only power`` names no GDS, and the tile then counted
the slices at no power. The slice was run again with ``--only power,drc`` (both pass, 199.57 mW).

Layout checks
-------------

On the kept layout, ``--only drc,lvs,antenna,routing,grid,rebuilt`` (folder ``tile_two_lane_phys``, twelve
cores) judged the 0.096 um pairs and the via arrays at the pins' ends::

    PASS  grid         11 of 11 items passed, 357 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  routing      6 of 6 items passed, 967 s
    PASS  drc          3 of 3 items passed, 1890 s
            note: the deck ran on 605 of the die's 3025 windows; --seed draws others
    SIGNOFF PARTIAL tile_two_lane (not signed off): 5 passed; not applicable: antenna

The DRC deck ran on a fifth of the die's windows, as it does in every run.

Not run
-------

No whole sign-off has run on either two-lane level since the repairs: at the tile the function, timing-model,
clock, constraint, level and record checks, and at the slice everything but power and drc. The one-lane layout
was rebuilt with the new grid only up to the clock tree in this work, since the grid is fixed at the floorplan
and that DEF matched. CI then rebuilt both one-lane levels to GDS from a clean clone of 340c9af, and their routed
DEFs are byte for byte those signed off at 3b8c1da.
