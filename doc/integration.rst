===================================
Wetherby-FPT tile integration notes
===================================

The tile (``tersoff_tile``) is one hardened block of the accelerator's 64-tile
mesh, in ASAP7 at 0.63 V. It is about square, with sides that follow from
the synthesized slice (Wetherby-FPT tile specification, section Floorplan),
541.30 x 542.16 um with the present slice. It contains four placed copies of the
hardened slice (``force_slice``), four top-level SRAMs and its own PLL in the
southwest corner. The port behavior is specified in the Wetherby-FPT tile
interface.

Ports per edge
==============

=====  =====================================================  =====  ==============================================
edge   ports                                                  pins   layer and position
=====  =====================================================  =====  ==============================================
west   ``atom_in_valid``, ``atom_in_data[255:0]``,            258    M4 and M6, centered on the west channel
       ``atom_in_ready``
east   ``force_out_valid``, ``force_out_data[255:0]``,        258    M4 and M6, centered on the east channel
       ``force_out_ready``
north  ``ring_in_data[511:0]``, ``ring_in_valid``             513    M7, centered on the spine
north  ``fabric_clk``, ``fabric_rst_n``, ``ring_rst_n``       3      M5, at the spine center
south  ``ring_out_data[511:0]``, ``ring_out_valid``           513    M7, centered on the spine
south  ``pll_ref_clk``, ``core_rst_n``, ``test_mode``,        127    M5, west of the spine, from 4 um east of the
       ``scan_en``, APB, scan chains 0 to 15 and 32 to 35            PLL keep-out
south  scan chains 16 to 31                                   32     M5, east of the spine
=====  =====================================================  =====  ==============================================

The ring pins have the same bit order and the same positions on the north and
south edges, so the rings of tiles stacked north to south line up.

Clocks
======

===============  =======  ======  ==================================================
pin              clock    period  notes
===============  =======  ======  ==================================================
``fabric_clk``   fabric   800 ps  streams, ring and FIFO ends, asynchronous to the others
``apb_pclk``     APB      10 ns   APB slave and PLL control, asynchronous to the others
``pll_ref_clk``  ref      10 ns   PLL reference (x14 gives the 714 ps core clock)
===============  =======  ======  ==================================================

The core clock is made inside and has no pin. The tile needs no phase relation
between its clocks. Port budgets count from the mean clock arrival at the
tile's port registers, with setup uncertainty of 3% of each period and 10 ps
for hold. In ``shift`` (``test_mode`` = 1, ``scan_en`` = 1) the tester drives
``pll_ref_clk``, ``fabric_clk`` and ``apb_pclk`` at 100 MHz, and the core tree
runs from ``pll_ref_clk`` through the bypass mux.

Resets
======

All four resets are active low, asserted asynchronously and released inside the
tile through synchronizers, so they need no relation to any clock and no order
among them.

- ``core_rst_n`` resets the core and starts the PLL sequence on its release.
  The core is up about 300 ns later (STATUS bit 1 clears).
- ``fabric_rst_n`` aborts the frame in progress. The source then restarts with a
  header.
- ``apb_presetn`` resets the APB slave only. The core keeps running.
- ``ring_rst_n`` belongs to the ring and resets only the two ring stations, so a
  reset of this tile drops no traffic of its neighbors.

After power-up, release the resets, wait for STATUS to show lock and no core
reset, and load the function tables through the APB registers before the first
frame. The tables survive core and fabric resets.

Supplies
========

==========  ===========  ======================================================
net         voltage      connection
==========  ===========  ======================================================
``VDD``     0.63 V (SS)  M8 and M9 grid, bumps on a 40 um pitch, alternating
``VSS``     0 V          with VDD, each feed point as wide as its 16 um pad
``VDDPLL``  core         PLL only, on its own M8 pins, M9 straps and two
``VSSPLL``  0 V          bumps, kept apart from the core grid
==========  ===========  ======================================================

The IR-drop analysis counts 3 mW for each of the 68 SRAMs and 4 mW for the PLL.
The PLL supply carries about 6 mA and must come from its own bump feed points.
Static IR drop is held to 3% on the core rails (0.5% in the slice, 2.5% in the
tile) and 2% on the PLL rail.

Scan
====

The tile has 36 mux-scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``.
Shift with ``test_mode`` = 1 and ``scan_en`` = 1. Every chain stays within one
clock domain.

=======  ============================  ============================
chains   flops of                      shift clock
=======  ============================  ============================
0-7      ``u_slice_sw``                ``pll_ref_clk`` (core tree)
8-15     ``u_slice_nw``                ``pll_ref_clk`` (core tree)
16-23    ``u_slice_se``                ``pll_ref_clk`` (core tree)
24-31    ``u_slice_ne``                ``pll_ref_clk`` (core tree)
32-33    top-level core logic          ``pll_ref_clk`` (core tree)
34       fabric logic, ring stations   ``fabric_clk``
35       APB slave, PLL control        ``apb_pclk``
=======  ============================  ============================

The scan flops have only an inverting output, so every stage inverts the
shifted bit. The chain lengths are those of the stitched netlist of each
level.

Hand-off views
==============

The views are built by the Makefile from a clean checkout. The tile flow ends
at its clock tree for now, so the tile's own views are not built yet, and the
slice's are.

==================================  ===============================================  ==========================
view                                files                                            target
==================================  ===============================================  ==========================
slice LEF abstract                  ``build/slice/force_slice.lef``                  ``make slice-views``
slice Liberty, SS, TT and FF        ``build/slice/force_slice_ss.lib``,              ``make slice-views``
                                    ``force_slice_tt.lib``, ``force_slice_ff.lib``
slice register latency              ``build/slice/force_slice_ss.latency``           ``make slice-views``
slice routed netlist, SPEF, GDS     ``build/slice/final.v``, ``final.spef``,         ``make slice-route``
                                    ``final.gds``
tile netlist after the clock tree   ``build/tile/4_cts.v``                           ``make tile``
SDC                                 ``constraints/tile_func.sdc``,                   in the repository
                                    ``constraints/tile_shift.sdc``
PLL views                           ``views/pll/tile_pll.lef``,                      in the repository
                                    ``views/pll/tile_pll_ss.lib``,
                                    ``views/pll/tile_pll_tt.lib``,
                                    ``views/pll/tile_pll_ff.lib``, the stub
                                    ``rtl/tile_pll.sv`` and the model
                                    ``models/tile_pll_model.sv``
==================================  ===============================================  ==========================

The slice's LEF and Liberty are written from its clock-tree stage with
wires estimated from placement, one corner a session, and the Liberty covers
the ``func`` constraints. The clock pin's arcs then carry the slice's tree and
its insertion rather than the whole clock net. The latency file holds the mean
register clock latency behind the slice clock pin (247.1 ps at SS), at which
the tile clocks its own core registers. The SRAMs have no drawing in the PDK,
so they stay empty in the slice GDS.

Not built yet:

- the tile's GDS, with the slices merged, and its LEF abstract, until the tile
  is routed
- the tile's Liberty, routed netlist and SPEF
- the slice's views from its routed and extracted layout

Every timing figure that rests on the SRAMs' typical-only views, and every
figure of the PLL's views, which were written from its stated figures and not
characterized, is an estimate.
