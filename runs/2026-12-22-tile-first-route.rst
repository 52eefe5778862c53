First routing of the tile
=========================

We routed the tile on M2 to M7 from its clock tree (``make tile-route``, RTL 1904483, flow 4f80d43), with M1
for pin access only and M8 and M9 for the supplies. The slices and the PLL are macros, read from the slice's
abstract and the PLL's LEF. The steps are those of the slice: global route with setup and hold repaired on its
wires, global route again, detailed route with the thread count pinned to 8, repair on the extracted wires,
a check that no other net has a wire in the PLL's keep-out, fill, and the GDS merged from the routed DEF.
The tile build was already at the last RTL commit, so ``make tile-cts`` had nothing to do. The fixes below
changed the floorplan and the scan stitching, so the kept run rebuilt the tile from its floorplan.

Slice pins off the tracks
-------------------------

The first detailed route stopped before routing anything: the router found no access point for 904 pins of
the four slices. The slice's pins lie on its own M4 and M6 tracks, which are the tile's, but the slices stood
at y = 64.000 and 307.930 um, which is on the M6 pitch and off the M4 pitch for the south slices. A slice
flipped north to south can't meet the tracks of both layers at any height. Its M4 pins land on the tracks
only if its top edge stands on 24 nm plus a multiple of 48 nm, and its M6 pins only on 32 nm plus a multiple
of 64 nm, an odd and an even multiple of 8 nm. The floorplan now stands the south slices on a multiple of both
pitches (64.128 um), the north slices with their M4 pins on the tracks (308.046 um, so the channels are
11.99 um against the 12 um limit), and adds M6 tracks over the span of the north slices' M6 pins. It stops
if any slice pin is off its tracks, which it did with the added tracks left out ("142 M6 pins of u_slice_nw
lie off the tracks").

Congestion
----------

With a quarter of every layer held back, the global route of the old layout overflowed by 61 tracks on 57
gcell edges. Nearly all of them were in the spine: at the mouth of the west channel by the north-west slice's
corner, and in the column between the neighbor-list SRAMs (y = 168 to 180 um). Most nets through those gcells
were scan links, a flop's QN to the next flop's SI, running 30 to 60 um up or down the spine. The tile's
chains followed a serpentine over four bands a chain, so the two core chains ran over bands 67 um tall and
their links zigzagged over about 175,000 um (the fabric chain's over 36,000). Over bands of ten rows those
links come to about 19,000 and 9,000 um, by the same estimate from the placed flops. The global route's wire
fell from 1,376,852 to 1,167,287 um, and the overflow at a quarter held back from 61 to 5 tracks.

What was left sat at the mouth of the west channel, where the north-west slice's corner and the grid's M6
strap pairs leave some gcells with part of their tracks. With 10 to 15% held back on M6, one gcell edge there
stayed a track over capacity. M6 is now not held back at all, as at the slice, and the global route has no
overflow, both at the global-route stage and again in the routing stage. The channel's load comes from the
atom FIFO, 887 of whose named cells are placed along the west channel, with long buffered wires from there
into the spine.

.. list-table::
   :header-rows: 1

   * - Layout
     - Overflow, a quarter held back
     - Overflow, kept settings
     - Global route wire (um)
     - Router violations
   * - floorplan and scan as before
     - 61
     - 3 (15% on M6)
     - 1,380,013
     - no access to 904 slice pins
   * - slices on the tracks
     -
     - 4 (15% on M6)
     - 1,376,852
     - 0
   * - scan bands of ten rows
     - 5
     - 1 (15% on M6)
     - 1,167,287
     -
   * - M6 not held back, kept run
     -
     - 0
     - 1,167,152
     - 0

Timing
------

The first version of the routing step timed the routed tile on estimates from the placement, since the
router hands its extraction to the timer only through a SPEF file: the repair on the routed wires and the
final report saw no extracted wire (+18.2 ps setup, +6.3 ps hold). The step now writes each extraction
and reads it back at both corners, and it renames the nets that bear the name of an instance (the clock
trunk's buffers and their nets, ``sram_clock_N``), which other timers read from the SPEF as that instance's
pins. Slacks in ps, with the constraints' derates and uncertainty:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (SS)
     - Hold (FF)
     - Hold (SS)
     - Setup (FF)
   * - clock tree, placement wires
     - +2.2
     - +10.0
     -
     -
   * - global route, repaired
     - +26.8
     - +7.2
     -
     -
   * - routed, extracted
     - +36.4
     - +8.2
     - +26.0
     - +143.6

The worst setup path runs from ``u_frame_control.phase[0]`` to a neighbor-list SRAM. Next come the atom
stream's valid input into the atom FIFO (+49.6 ps) and the ring's inputs into ``u_ring_north`` (+50.2 ps),
whose registers the placer put in the south half of the spine (mean y = 173 um, the ring's input pins at
542 um), so the ring's data crosses most of the spine before its first register::

    Startpoint: u_frame_control.phase[0]$_SDFFE_PP0P_
    Endpoint: u_neighbor_lists.g_bank[1].u_sram.u_mem
    ...
             36.4   slack (MET)

The worst hold end is a scan input in the force FIFO (+8.2 ps). Repair added 238 hold buffers at global
route and 52 on the extracted wires, both with a 5 ps margin, and no setup repair was needed on the routed
wires.

On the routed layout with its extraction, ``make check-insertion`` reads a core insertion of 579.0 ps at the
latest top register (limit 650) and slice clock pins at 277.8 to 282.8 ps, and ``make check-skew`` 5.1 ps
of skew across the slices (limit 120). The top's registers are clocked 555.0 ps after the PLL on average. The check's slice pass still
fails on the slice's own share (284.2 ps against 280), which the tile doesn't change.

Figures
-------

- 55,978 cells (fill, decap and tap cells left out), 80% of the core with the macros; 1,026,965 um of wire
  from the detailed route and 683,773 vias at the end.
- Detailed routing: 32 s on 8 threads, from 5,400 violations in the first pass to 0, and 0 after the repair's
  routing. A check of the written database alone found none either.
- PLL keep-out: no wire of another net inside it. Planted with the PLL's own nets counted as others, the
  check stopped on 16 nets, ``pll_ref_clk`` among them.
- GDS: 325 cells. The slices take the routed slice's drawing (``build/slice/final.gds``). The PLL has a LEF
  view only and stays an empty cell, a black box like the SRAMs.
- Run time of ``make tile-route`` from the floorplan to the GDS: 7 min 34 s, of which floorplan 10 s,
  placement 53 s, clock tree 2 min 12 s, global route and repair 1 min 26 s, routing 1 min 17 s and the two
  GDS merges about 1.5 min. The kept routing step, run again with the extraction read back, took 2 min 29 s
  with the GDS.
- ``make check-floorplan`` passes on the new floorplan.

The router's lines are kept with the tools (``tools/logs``). The routed tile, slices hatched, the spine's
wires in the middle and the PLL in the south-west corner:

.. image:: 2026-12-22-tile-routed.png

Not run or open
---------------

- Sign-off of the routed tile (DRC, LVS, antenna, its own extraction and timing) and the shift mode.
- The drop on the supplies: the flow runs no drop analysis, so the M8 and M9 resistances that the kit's
  setting lacks don't matter here.
- The slice's routing step has the same two faults as the tile's first version: its repair and report on the
  routed wires see placement estimates, and its ``sram_clock_N`` nets read as pins from its SPEF.
- The atom FIFO spread along the west channel and ``u_ring_north`` placed far from the ring's input pins are
  left to placement.
- The north slices' M6 pins reach the tile on tracks of their own; the slice could put its ports on M4
  alone, which every orientation meets.
