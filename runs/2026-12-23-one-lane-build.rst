One-lane build of both levels
=============================

We rebuilt both levels from synthesis to GDS with ``LANES`` at 1 (495ab45), first at the flow of 9c9d600 and
then with the fixes below, which landed from 53f135e to 767bf94. The slice came through unchanged
apart from its outline. The tile needed five changes before it routed clean. Each was found at placement,
global route or the first detailed route, and each change was judged there. Figures are the flow's own reports
at the slow corner for setup and the fast corner for hold, with placement or routed parasitics, as each stage
gives them. They rest on the SRAMs' typical views and are estimates.

Slice
-----

The floorplan stage sized the outline from the synthesized netlist at 63% utilization:

.. code-block:: text

   floorplan: cells 11652 um2, scan +1392, SRAMs 14085; core 205.74 x 213.84 um, die 210.06 x 218.16 um
   route: 0 detailed-route violations

Synthesis gave 73,583 cells and 19,099 registers. The placed slice fills 62.95% of its core by the floorplan
check (target 63 within 2 points). It routed with a global-route overflow of 3 tracks (limit 4), no
violation, setup +10.8 ps and hold +10.1 ps. The two-lane slice was 224.10 x 231.93 um.

The floorplan check now counts the triplet lanes in the placed slice. On the two-lane placed slice of e53320c it
gives ``FAIL  lanes: 2 triplet lanes in the placed slice (0 1), the signed-off configuration has 1``, and on the
one-lane slice it passes. ``check-floorplan-bad`` also plants a cell of a second lane.

Tile
----

The outline follows from the slice: 513.22 x 516.24 um (aspect 0.994), down from 541.30 x 542.16 um.

Ring stations
  Placed unconstrained, the north station went to the south strip (y 20 to 171 um), so the ring's first segment
  ran the height of the tile. Regions now hold it at the spine's north end and the south one in the south
  strip's middle column. With the north region 2 um above the position cache, the station's cells, pulled
  south towards the other station, packed against the SRAMs' top edge and global routing overflowed there
  (``Tightest area (256.5, 453.7) (258.8, 456.0) um: 113%``, 45 tracks). At 10 um the overflow went.

Stale congestion report
  The router writes its congestion report only when some edge is congested, and the check read the report
  of the run before. It stopped a tile whose own routes had no overflow. The report is now deleted first.

M6 pin access
  The first detailed route stopped with ``[ERROR DRT-0073] No access point for u_slice_nw/partial_data[63]
  (force_slice). 143 pins have none``. A flipped slice can meet the tile's tracks on one layer only, so the
  north slices' M6 pins get their own track pattern. At one lane it lay 8 nm off the tile's M6 tracks
  (24 nm at two lanes). The north slices now step down by the M4 pitch until that distance is at least a
  quarter pitch, which moved them 48 nm and made the channel 11.928 um.

Straps at the pin edge
  The next route left 35 shorts and spacing faults on M6, all at x 214.5 um between y 214 and 365 um,
  each a VDD via beside a port wire. The slices' M7 straps start at a fixed offset from each slice's
  corner, and at the one-lane width the last one crossed the west slices' pin edge (x 214.07 to 214.68
  against the edge at 214.38), so its vias landed on the spine's M6 straps beside the slices' M6 pins.
  The straps' phase now follows the slice's width, and the last pair ends 1.2 um inside the pin edge.

SRAM against a slice
  One violation was left, ``Metal Spacing`` on M4 between the east position-cache SRAM and the northeast slice,
  18 nm apart. The spine's SRAMs now keep 0.3 um from the slices.

.. list-table::
   :header-rows: 1

   * - Change
     - Stage judged
     - Before
     - After
   * - ring regions, north at 2 um
     - global route
     - north station in the south strip
     - overflow 45 tracks at the position cache's top
   * - north region at 10 um, report deleted first
     - global route
     - overflow 45
     - 0 (the flow's detailed-route pass: 1)
   * - north slices a quarter M6 pitch off
     - detailed route
     - 143 pins without access
     - 35 violations
   * - slice straps' phase from the width
     - detailed route
     - 35 violations
     - 1
   * - 0.3 um between SRAMs and slices
     - detailed route
     - 1
     - 0, setup +145.9 ps (SS), hold +27.2 ps (FF)

Atom FIFO
---------

The plan puts the stream FIFOs at the mouths of the east-west channels. Left to the placer, the atom FIFO's
cells spread from x 68 to 248 um (10% to 90% of them), in the west channel between its pins and the spine.
We tried to hold them together with a region, judged at placement. Every region made things worse, and the
FIFO stays unconstrained.

.. list-table::
   :header-rows: 1

   * - Region for the atom FIFO (and the force FIFO likewise)
     - Overflow at placement (tracks)
     - Fabric WNS (ps)
     - Core WNS (ps)
   * - none, ring regions only (as built)
     - 1,309, no edge short
     - +33.2
     - +62.6
   * - spine end of the channel, 32 x 60 um
     - 65,103, 441% at one spot
     - -76.7
     - +98.5
   * - channel at the pins, 60% full (182 um long)
     - 1,472,876
     - -549.7
     - -451.0
   * - channel at the pins, 75% full, rows 10.5 um tall (108 um long)
     - 1,352,911
     - -278.6
     - -340.9
   * - the same, region box 62 um tall over the slices' edges
     - 1,438,224
     - -680.5
     - -403.5
   * - the whole west channel
     - 1,060,403
     - -787.0
     - -1,180.6
   * - channel at the pins, 75%, region lifted after global placement
     - 1,219,547
     - -5.2
     - -159.8

At the spine end, the FIFO sits across the west slices' port wires, and the atom port's input paths miss
their 360 ps budget by up to 108 ps. The write enable of the 2,048 storage flops fans out from
``atom_in_valid`` after a 214 um wire. In the channel, the FIFO's 865 um2 of cells fill 110 to 180 um of rows
7.8 to 10.5 um tall, and they block the channel that the 256 data wires and the read side's wires must pass.
A 12 um channel cannot hold the FIFO compactly, and the spine mouth is too far from the pins for the input
budget with a FIFO that writes its storage straight from the port. A register stage at the pins would cure
it, but that is an RTL change to the port's timing. The placement stays open in ``signoff/pending``.

Own checks on this build
------------------------

``make checks check-floorplan`` on the routed build (with the clock shares re-derived, 06baa46):

.. code-block:: text

   PASS  slice_insertion_max_ps: 280.2 ps (at most 300.0)
   PASS  core_insertion_max_ps: 568.3 ps (at most 650.0)
   PASS  slice_pin_insertion_max_ps: 284.2 ps (at most 320.0)
   PASS  slice_skew_ps: 2.8 ps (at most 120.0)
   PASS  slvt_share_slice_pct: 13.15% (at most 35)
   PASS  slvt_share_tile_top_pct: 16.23% (at most 35)
   PASS  slvt_share_tile_flat_pct: 13.59% (at most 35)
   PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
   PASS  pll_rail_VSSPLL_drop_pct: 0.076% (at most 2), 0.534 mV at u_pll (23.016, 32)
   PASS fourstate: no unknown control output in 1111 samples after reset
   PASS scan_shift: 36 chains carry the pattern through all 89896 scan flops
   flat_timing: func ss worst setup slack 16.9 ps, worst hold slack 25.2 ps
   flat_timing: func ff worst setup slack 138.4 ps, worst hold slack 7.0 ps
   PASS  flat_timing: no negative slack in shift at ss and ff

The slice's share of the insertion measured 280.2 ps against the plan's 280 ps. The specification's clocking
section re-derives the split from these figures: 300 ps inside a slice and 320 ps to a slice clock pin, which
keeps 30 ps of the 650 ps in hand. The measured sum is 568.3 ps, 81.7 ps in hand.

Not run here: sign-off, whose runs have their own records, and the equivalence of these netlists.
