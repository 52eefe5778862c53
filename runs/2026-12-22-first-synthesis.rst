First synthesis of both levels
==============================

We synthesized the slice alone at one and two lanes and the tile top with the four slices and the PLL as black
boxes, each at the slow corner (SS, 0.63 V, 100 C) against its functional constraints at 714 ps. The run used
the RTL at commit 53f2325 and the synthesis script of the flow (``make synth-counts``). Counts are cells of the
netlist without the SRAMs, before the scan swap, taps and placement repair.

.. list-table::
   :header-rows: 1

   * - Level
     - LANES
     - Cells
     - Registers
     - Clock gates
     - Cell area (um2)
     - SLVT share
   * - slice (``force_slice``)
     - 1
     - 77,538
     - 18,619
     - 94
     - 11,802
     - 4.1%
   * - slice (``force_slice``)
     - 2
     - 101,595
     - 22,815
     - 100
     - 15,228
     - 6.7%
   * - tile top (``tersoff_tile``)
     - (black box)
     - 43,048
     - 12,847
     - 0
     - 6,900
     - 0.6%

One lane comes nearest to the planned 70,000 cells a slice (11% over), and two lanes land at 101,595, inside
the 110,000 that one sign-off level fits on this machine. The tile top is 43% over its planned 30,000 cells.
The choice of LANES is the RTL's default; the flow takes it from there (``make LANES=1`` overrides it for a
trial).

Every flop mapped to DFFHQN (DFFHQx4 is barred), so all of them have SDFH twins. The swap adds 1,357 um2 to the
one-lane slice (11.5% of its cell area), 1,663 um2 at two lanes and 935 um2 to the tile top.

By synthesis's own estimate of the layout, the slice missed 714 ps by 36 ps at one lane and by 1 ps at two.
Its latest paths are the partial products of the DSP element (``u_pair.u_ez.b_stage1`` to
``u_pair.u_ez.partial_low``) and, at two lanes, the flag ``feed_ready`` to its port. The tile top missed by
7 ps, on the APB read data register. The messages are kept with the tools (``tools/logs``).

Not checked here: equivalence of these netlists to the RTL, and timing of the tile's paths into the slices,
which are black boxes without a timing view in this run.
