First clock tree of the slice
=============================

We built the clock tree on run E's placement (one lane, RTL 732009b, flow 52cabf7, ``make slice-cts
LANES=1``), with the SRAMs' clock pins hung on the register tree, LVT buffers (BUFx16f at the root, BUFx12f,
BUFx8 and BUFx4f below) and a 30 ps skew bound, then repaired setup and hold at the slow and fast corners after
reading the constraints again with the tree in place.

The tree has 1,279 buffers in 12 levels for 18,363 sinks. Insertion at the flops is 346 to 371 ps, and the
SRAM clock pins reach 405 to 418 ps with the late derate. The plan gives the slice 280 ps of the 650 ps from
the PLL, so the slice's share is over by about 90 ps.

After repair, hold meets at both corners (+2.4 ps) with 7,798 hold buffers, and setup misses by 143.7 ps. The
worst ends are clock-gate enables. The gates sit high in the tree, so their clock comes 167 to 190 ps after the
source while the flops see about 350 ps, and an enable has about 180 ps less than a full cycle. The reset port
feeds some of these enables through an AND gate, and its budget counts from the mean register arrival, so that
path cannot meet::

    357.0  730.3 v input external delay
           938.8   data arrival time      g_lane[0].u_lane.u_force_stage_gate.u_icg (gating check)
           795.1   data required time
          -143.7   slack (VIOLATED)

What follows:

- The RTL should register ``core_rst_n`` at the slice edge and take every clock-gate enable straight from a
  flop, so that an enable has the cycle less the gate's early clock.
- The tree needs a shorter insertion: SLVT tree buffers, and gates cloned or placed by their registers so the
  tree below them is shallower. Neither has been tried yet.
- The hold buffers (about 10% of the cells) come mostly from the SRAM inputs and the scan chains, and add area
  that the 63% floorplan did not plan for.

Not run: routing, and the two-lane tree.
