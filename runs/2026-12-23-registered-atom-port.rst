Registered atom port on the tile
================================

The atom port gained a register stage at the west pins (3a75b19), which lets the atom FIFO leave the west
channel. We rebuilt the tile on the signed-off slice and judged each floorplan at placement and global route
before detailed routing. Figures are the flow's own reports (slow corner for setup, placement or global-route
parasitics) unless the line says sign-off. They rest on the SRAMs' typical views and are estimates.

Before
------

Release 1.0 had no region for the atom FIFO, and its cells spread from x 68 to 248 um in the west channel.
The region at the spine end of the west channel had measured 441% of the tracks where the west slices' port
wires enter the spine, and the input paths had missed their budget by 108 ps
(``runs/2026-12-23-one-lane-build.rst``). The 1.0 tile itself routed with 2 tracks of global-route overflow.
The new floorplan check fails on its placement:

.. code-block:: text

   FAIL  atom_port_at_pins: 0 atom port cells, the farthest 0.0 um from the atom pins (limit 65 um)
   FAIL  atom_fifo_region: 2347 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

Tries
-----

=====================================================  ===================  =================  ======================
floorplan                                              overflow, placement  global route       worst setup, placement
=====================================================  ===================  =================  ======================
FIFO region just under the port band, registers only   188,374 (385%)       not run            -488.6 ps (force FIFO)
and the gates that drive only them                     23,222 (404%)        not run            -45.8 ps
port buffers bound, port region 60 um long             6,685                928 (121%)         -136.7 ps
west channel's last 24 um kept free of cells           132                  2                  -186.5 ps (-61.0 after
                                                                                               repair, force FIFO)
force FIFO's read side held at the east pins           6,212 to 190,916     1,686 to 146,310   -472.5 ps
FIFO region 60 um lower, no force FIFO region          289                  0                  -105.3 ps (+52.7 after
                                                                                               repair)
=====================================================  ===================  =================  ======================

- A region held only the FIFO's named registers. Synthesis names no gate, so the write muxes stayed
  behind, up to 95 um from their flops, and the placer spread the spine's other logic into the south strip.
  A region now also takes the gates that drive only its cells, a few levels back (5,721 for the FIFO).
- The port's input buffers, added after global placement, were legalized east of the crowded 40 um region,
  so each atom input ran east to its buffer and back west to its flop (1,170 nets crossed x = 40 um in the
  channel). The buffers that a port drives now join its region, and the region is 60 um long.
- Global routing then overflowed M2 and M4 by 926 tracks in the last 20 um of the west channel, where the
  repeaters of the port's 257 wires stood. That stretch is now kept free of cells by a soft blockage.
- The force FIFO's read side had followed the reduction south and missed the force port's input budget by
  61 ps. Holding it at the east pins with its read muxes brought 1,248 storage wires into the east channel,
  and without the muxes the storage went elsewhere. Both were dropped.
- Under the port band the FIFO displaced the reduction southwards. 60 um lower it routed with no overflow,
  and the reduction and the force FIFO stayed where 1.0 had them.

After
-----

With 40 scan chains (merged fa345ba), a scan-enable fanout of 16 (7f78c6f) and only port buffers joining a
region (a8451af), the tile routed with 3 tracks of global-route overflow (limit 8) and no router violation:

.. code-block:: text

   Total         13154398       1972846           15.00%             1 /  2 /  3
   route: 0 detailed-route violations
   route: 0 unrouted nets

Sign-off's structure, slack, clocks and electrical checks pass on it (setup +19.2 ps, hold +7.1 ps, both
modes at SS, TT and FF). The floorplan check on the routed DEF:

.. code-block:: text

   PASS  atom_port_at_pins: 285 atom port cells, the farthest 60.4 um from the atom pins (limit 65 um)
   PASS  atom_fifo_region: 0 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

``runs/2026-12-23-tile-registered-port.png`` shows the routed tile with its regions outlined in green: the
port at the west pins, the FIFO between the neighbor lists and the two ring stations. Two intermediate
sign-off subsets failed and were fixed: 17 scan-enable pins at 0.335 ns of slew (fanout 24), and one repair
buffer at the end of a 211 um wire at 0.357 ns, which had been bound to the south ring station's region.
The whole sign-off of this layout is in the release run.
