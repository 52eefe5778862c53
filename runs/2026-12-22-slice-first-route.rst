First routing of the slice
==========================

We routed the two-lane slice on M2 to M6 (M1 for pin access only) from its clock tree (``make slice-route``,
RTL 0f9dbfa, flow d233b51): global route with setup and hold repaired on its wires, global route again, detailed
route with the thread count pinned to 8, repair on the extracted wires with the changed nets routed again,
fill, and the GDS merged from the routed DEF and the cells' drawings.

The floorplan was judged at global route. With a quarter of every layer held back, 124 tracks overflowed on
M6, the one layer that crosses the SRAM columns from east to west. Holding back less on M3, M5 and M6 left one
or two gcell edges beside SRAM pin columns a track over the capacity left to the router, with free tracks
there; the flow accepts up to two such tracks.

The first detailed route left 20 violations, all at the pin in the bottom corner of each SRAM that stood on
another one in its column::

    violation type: Short
        srcs: net:_023393_ inst:u_store.g_sram\[1\].u_sram.u_mem
        bbox = (53.5680, 116.4480) - (53.6410, 116.4720) on Layer M4

The SRAMs of a column now stand 0.24 um apart (five M4 pitches, less than a row), which cleared all of them.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route overflow
     - Router violations
     - WNS
     - Hold
     - TNS
   * - SRAMs abutted, earlier placement
     - 2
     - 20
     - -22.3 (estimate)
     - +6.5
     - -153
   * - SRAMs 0.24 um apart, kept run
     - 1
     - 0
     - +20.3
     - +6.5
     - 0

Slacks of the kept run are from the flow's own extraction at the slow (setup) and fast (hold) corners. On
the extracted wires repair inserted 86 hold buffers where the global route's estimate had passed, since the
detailed routes were faster, and routed their nets again. The global-route stage added 2,384 hold buffers
with a 5 ps margin. The slice then has 109,577 cells (fill, decaps and taps left out), and 65% of its core
holds cells and SRAMs. Detailed routing took 22 s on 8 threads. The GDS has 281 cells. The SRAMs have no
drawing in the kit and stay empty.

Not run: sign-off (DRC, LVS, antenna, timing from its own extraction), and the slice's views from the routed
layout.
