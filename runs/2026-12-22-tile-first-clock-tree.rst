First clock tree of the tile
============================

We built the tile's clock trees (``make tile-cts``, RTL 0f9dbfa, flow d233b51) on the placed tile, with the
views that the two-lane slice wrote from its own clock tree. Before, the slice views came from the placed
slice, whose clock pin carried the whole clock net (4,289 fF), so the tile saw slice pins 4 to 5 ns late.

The core clock leaves ``u_pll/clk_out``, passes the bypass mux north of the PLL keep-out and runs as a trunk
of five placed BUFx24 buffers (SLVT) with a non-default rule (double width and spacing on M6 and M7): one by
the mux, then east along the south strip and north up the spine's middle column to the tap between the four
slice clock pins. At the tap one BUFx16f drives each slice pin over a wire of equal length, since the slices
stand mirrored about it. The top's own core tree hangs behind a line of small buffers at the tap, so that its
registers are clocked at the slices' register latency behind their pins (the design review's finding 12). The
SRAM clock pins of the spine hang on that tree with a buffer each. The fabric tree is built from its north pin
and the APB tree from its pin on the south edge.

The trunk first had a buffer every 60 um and none by the mux, whose cell then drove 60 um alone (71 ps, with
a 107 ps slew). A buffer by the mux and longer stages brought the slice pins in:

.. list-table::
   :header-rows: 1

   * - Trunk
     - Slice pins (mean of early and late, SS)
   * - every 60 um, no buffer by the mux
     - 369.6
   * - buffer by the mux, every 60 um
     - 346.1
   * - buffer by the mux, every 100 um
     - 290.7
   * - buffer by the mux, every 130 um
     - 258.5

Figures of the kept run, at the slow corner with derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report
     - ``make check-insertion`` / ``check-skew``
     - Limit
   * - slice clock pins (latest)
     - 258 to 259 (mean of early and late)
     - 378.1 to 380.0
     -
   * - top registers, mean of early and late
     - 504.3 (slice registers 505.3)
     -
     -
   * - latest top register
     - 570.7
     - 681.2
     - 650
   * - core insertion, slice share added
     -
     - 681.2 (slice pin 380.0 + share 284.2)
     - 650
   * - skew across slices
     -
     - 1.9
     - 120

The check prices every clock net as an M5 wire of one width, while the router prices the trunk by the layers
and rule it will take, so the two differ by 120 ps on the trunk alone. Until the tile is routed and
extracted, the insertion stands at 571 ps by the flow's estimate and 681 ps by the check, against 650.

After the trees the constraints are read again and setup and hold repaired at the slow and fast corners:
setup +0.7 ps, hold +10.0 ps, no negative TNS, with 296 hold buffers. The top's tree has 10,083 sinks and a
skew of 26 ps, the fabric tree 3,315 sinks and 17 ps, the APB tree 120 sinks and 17 ps (tree builder's
figures, without derates).

The tile was built again at RTL a194296, whose only change is in the top's reset logic: setup 0.0 ps, hold
+10.0 ps, and by the check a core insertion of 698.7 ps (latest top register) and a skew of 2.0 ps.

Not run or not checked: routing of the tile, the fabric port registers against 40 ps of their mean arrival,
the shift mode, and a sign-off run.
