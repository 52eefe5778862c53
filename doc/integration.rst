===================================
Wetherby-FPT tile integration notes
===================================

The tile (``tersoff_tile``) is one hardened block of the accelerator's 64-tile
mesh, in ASAP7 at a nominal 0.7 V. It holds four placed copies of the hardened
slice (``force_slice``) around a north-south spine, four SRAMs in the spine and
its own PLL in the southwest corner. The port behavior is given in the
Wetherby-FPT tile interface, and the floorplan rules in the Wetherby-FPT tile
specification, section Floorplan.

The slice now goes to one lane, and no layout of the one-lane tile exists yet.
Every physical figure below is therefore the two-lane figure of the run named
beside it, and will be replaced from the one-lane runs. This holds for the
outline, every position, the power and every timing, IR and clock figure. The
rules that produce the positions (the flow's floorplan and grid scripts) stay
as they are. Figures that rest on the SRAMs' typical-only views, which is every
timing, power, IR and clock figure, are estimates.

Outline
=======

The tile is 541.30 x 542.16 um (293,469 um2), two lanes
(``runs/2026-12-23-tile-signoff-3.rst``, figures in ``runs/signoff.csv``). The
outline follows from the slice outline, 224.10 x 231.93 um at two lanes
(``runs/2026-12-22-slice-rtl-timing.rst``), as the specification derives it.
With that slice, ``flow/tile/floorplan.tcl`` places the blocks as below, in um
from the southwest die corner (``runs/2026-12-22-tile-first-route.rst`` gives
the slices' y positions).

============  =================  ===========  ==========================================
block         origin             orientation  note
============  =================  ===========  ==========================================
u_slice_sw    (4.32, 64.128)     R0
u_slice_nw    (4.32, 308.046)    MX           11.99 um channel to u_slice_sw
u_slice_se    (313.42, 64.128)   MY
u_slice_ne    (313.42, 308.046)  R180
u_pll         (8.016, 8.000)     R0           30 x 40 um, pins on its north side
============  =================  ===========  ==========================================

The spine between the slices runs from x 228.42 to 313.42 um, with its center
line at x 270.92 um.

Pins
====

Pins sit on the die edge in bit order, so buses run straight to the spine. The
positions are pin centers from ``flow/tile/floorplan.tcl`` on the two-lane
outline above, and move with the one-lane outline, but for the south pins west
of the spine, which are placed from the PLL keep-out. The exact shapes are in
the tile's LEF abstract.

=====  ======================================  =====  =====  =========================================================
edge   ports, in order along the edge          pins   layer  position (um)
=====  ======================================  =====  =====  =========================================================
west   ``atom_in_valid``,                      258    M4,    y 293.8 to 310.2, centered on the east-west channel
       ``atom_in_data[0]`` to ``[255]``,              M6     (y 302.05), south to north. Pins alternate M4 (0.096 um
       ``atom_in_ready``                                     apart) and M6 (0.128 um apart), starting on M4.
east   ``force_out_valid``,                    258    M4,    as the west edge
       ``force_out_data[0]`` to ``[255]``,            M6
       ``force_out_ready``
north  ``ring_in_data[0]`` to ``[511]``,       513    M7     x 238.2 to 303.7, 0.128 um apart, centered on the spine,
       ``ring_in_valid``                                     west to east
north  ``fabric_rst_n``, ``fabric_clk``,       3      M5     x 270.4, 270.9 and 271.4
       ``ring_rst_n``
south  ``ring_out_data[0]`` to ``[511]``,      513    M7     as ``ring_in`` on the north edge
       ``ring_out_valid``
south  ``pll_ref_clk``, ``core_rst_n``,        127    M5     x 50.0 to 110.5, 0.48 um apart, west to east, starting
       ``test_mode``, ``scan_en``, APB                       4 um east of the PLL keep-out
       (pclk, presetn, psel, penable, pwrite,
       paddr, pwdata, prdata, pready,
       pslverr, buses from bit 0), then
       ``scan_in[n]``, ``scan_out[n]`` for
       chains 0 to 15 and 32 to 35
south  ``scan_in[n]``, ``scan_out[n]`` for     32     M5     x 419.9 to 434.8, 0.48 um apart, centered east of the
       chains 16 to 31                                       spine
=====  ======================================  =====  =====  =========================================================

The ring pins have the same bit order and x positions on the north and south
edges, so the rings of tiles stacked north to south line up. North pin to south
pin takes 2 fabric cycles, within the specification's 3.

Supplies and bumps
==================

The core supply is ``VDD`` and ``VSS``. The PLL has its own ``VDDPLL`` and
``VSSPLL`` at the core voltage, kept apart from the core grid.

The core grid ends in M8 (horizontal) and M9 (vertical) straps 2 um wide, a VSS
and VDD pair every 6.154 um (80/13 um), set in ``flow/tile/setup.tcl`` and
drawn by ``flow/tile/pdn.tcl``. VSS straps are centered at 16.923 + 6.154k um
and VDD straps at 20.000 + 6.154k um (k = 0 to 84), from the south edge on M8
and from the west edge on M9, and they stop at the PLL keep-out.

The drop analysis feeds the grid from 16 um bump pads on a 40 um pitch,
centered at (20 + 40i, 20 + 40j) um for i and j from 0 to 13. A pad is VDD when
i + j is even and VSS when it is odd. The pads at (20, 20) and (20, 60) fall on
the PLL keep-out and are left out, so there are 97 pads of each net. Each pad
feeds the M9 straps of its net under it every 2 um over 12 um. The feed points
are in ``signoff/tile_power.toml``, which the grid script writes and the
floorplan stage compares with the committed copy.

The PLL's supply pins are on M8 (VDDPLL at y 15.2 to 16.8 and 31.2 to 32.8 um,
VSSPLL at y 23.2 to 24.8 and 39.2 to 40.8 um, across the PLL). The grid script
draws the PLL's own M9 straps over it, 1.6 um wide from y 8 to 48 um, VDDPLL
centered at x 10.016, 18.016, 26.016 and 34.016 um and VSSPLL at x 14.016,
22.016 and 30.016 um. The analysis feeds them from one VDDPLL pad centered at
(23.016, 20.0) um and one VSSPLL pad at (23.016, 36.0) um. The PLL draws 4 mW,
about 6 mA at 0.7 V.

Static drop, two lanes, at the typical corner with each SRAM at 3 mW and the
PLL at 4 mW:

==========  ==================  ======================  ===========================================
rail        share               measured                record
==========  ==================  ======================  ===========================================
VDD, VSS    0.4% in the slice   0.314%                  ``runs/2026-12-23-slice-signoff-4.rst``
VDD, VSS    2.6% in the tile    VDD 2.574%, VSS 2.385%  ``runs/2026-12-23-tile-signoff-3.rst``
VDDPLL      2%                  0.227% (VSSPLL 0.076%)  ``runs/2026-12-23-own-checks-3.rst``
==========  ==================  ======================  ===========================================

The two core shares add to 3% per rail.

PLL keep-out
============

The keep-out extends 8 um around the PLL, from x 0.02 to 46.02 um and y 0 to
56.0 um. It has no cells and no rows. M1 to M7 are blocked over all of it but a
slot from the PLL's north edge (y 48 um) to the keep-out's edge (y 56 um),
from x 9.99 to 34.00 um, which only the PLL's own signal nets use. The core
grid is kept out on every layer, and on M8 and M9 the tile draws only the PLL's
own supply straps there. Chip-level wires must not cross the keep-out on M1 to
M7. The specification sets no rule for M8 and M9 over it.

Clocks
======

===============  ===========  ======  ==================  =====  ================================================
pin              clock        period  setup uncertainty   hold   source and use
===============  ===========  ======  ==================  =====  ================================================
``fabric_clk``   fabric_clk   800 ps  24 ps               10 ps  fabric, streams, ring, FIFO ends
``apb_pclk``     apb_clk      10 ns   300 ps              10 ps  APB slave, PLL control and its reset sequence
``pll_ref_clk``  ref_clk      10 ns   300 ps              10 ps  PLL reference, and the core tree in ``shift``
(none)           core_clk     714 ps  21.5 ps             10 ps  ``u_pll/clk_out``, 14 times the reference
===============  ===========  ======  ==================  =====  ================================================

The clocks are mutually asynchronous and need no phase relation. The core
clock is made inside, passes the bypass mux (``test_mode`` selects the
reference) and is defined at the PLL's output pin. Its insertion to the latest
core register is 587.7 ps, and the skew across the slices 3.3 ps, two lanes
(``runs/2026-12-23-own-checks-3.rst``). The core comes out of reset only while
``pll_ref_clk`` and ``apb_pclk`` both run, because the PLL control and its
reset sequence run on ``apb_pclk``.

Resets
======

All four resets are active low, asserted asynchronously and released inside the
tile through synchronizers. They need no relation to any clock and no order
among them, but ``core_rst_n`` must be asserted from power-up, because
PLL_CTRL, the PLL enable included, has no defined value until the first core
reset.

- ``core_rst_n`` resets the core and runs the PLL control's sequence. The core
  is up about 300 ns after the release (STATUS bit 1 clears) with the PLL
  model's lock time. A table write that had not reached every slice may be
  lost, so software loads again the entries written since the last completed
  frame.
- ``fabric_rst_n`` aborts the frame in progress. The source restarts with a
  header, and the sink discards the partial frame. Tables, PLL and APB
  registers are kept, and a table write in progress still reaches every slice.
- ``apb_presetn`` resets the APB slave only. The core keeps running.
- ``ring_rst_n`` resets only the two ring stations, so a reset of this tile
  drops no traffic of its neighbors.

After power-up, release the resets, wait for STATUS to show lock and no core
reset, and load the function tables before the first frame. Inside the tile
each reset pin is timed to its synchronizers within 714 ps (``ring_rst_n``
within 800 ps).

Port budgets
============

A budget is the external delay on the port, counted from the mean arrival of
the port's clock at the tile's port registers, not from the clock pin. Every
input is driven by a BUFx4_ASAP7_75t_R and every output drives 5 fF.

==========================================================  ======  ======  ===========
ports                                                       in      out     clock
==========================================================  ======  ======  ===========
``atom_in_valid``, ``atom_in_data``, ``force_out_ready``    360 ps          fabric_clk
``atom_in_ready``, ``force_out_valid``, ``force_out_data``          320 ps  fabric_clk
``ring_in_*``, ``ring_out_*``                               400 ps  400 ps  fabric_clk
APB                                                         4 ns    4 ns    apb_clk
every port in ``shift``                                     4 ns    4 ns    its shift clock
``test_mode``, ``scan_en``                                  static
==========================================================  ======  ======  ===========

Scan and test mode
==================

The tile has 36 mux-scan chains on ``scan_in[35:0]`` and ``scan_out[35:0]``,
each within one clock domain.

=======  ============================  ===============================  ============================
chains   flops of                      shift clock                      flops, two lanes
=======  ============================  ===============================  ============================
0-7      ``u_slice_sw``                ``pll_ref_clk`` (core tree)      2,940 a chain
8-15     ``u_slice_nw``                ``pll_ref_clk`` (core tree)      2,940 a chain
16-23    ``u_slice_se``                ``pll_ref_clk`` (core tree)      2,940 a chain
24-31    ``u_slice_ne``                ``pll_ref_clk`` (core tree)      2,940 a chain
32-33    top-level core logic          ``pll_ref_clk`` (core tree)      13,496 in chains 32 to 35
34       fabric logic, ring stations   ``fabric_clk``
35       APB slave, PLL control        ``apb_pclk``
=======  ============================  ===============================  ============================

The slice has 23,520 scan flops on its 8 chains, and the tile 107,576 on 36
(``runs/2026-12-23-own-checks-3.rst``, top-level count from
``runs/2026-12-22-equivalence.rst``). Every stage inverts the shifted bit.

To shift, hold ``test_mode`` = 1 and ``scan_en`` = 1 and keep the four reset
pins high, then drive ``pll_ref_clk``, ``fabric_clk`` and ``apb_pclk`` at
10 ns. In ``test_mode`` the PLL's enable is forced low, the bypass mux feeds the
core tree from ``pll_ref_clk``, and lock no longer holds the core reset. The
project's shift check (``scripts/scan_shift.py``, ``make check-scan-shift``)
drives all three clocks from one source, changes the chain inputs on the
falling edge and reads the outputs just before it, and passes on the routed
netlists of both levels (``runs/2026-12-23-own-checks-3.rst``).

Power
=====

Power over the workload run's frames (from ``workload_start_ns`` to
``workload_end_ns`` of the bench), two lanes:

=================  =========  ===============================================
level              power      record
=================  =========  ===============================================
one slice          196.9 mW   ``runs/2026-12-23-slice-signoff-4.rst``
tile with slices   869.9 mW   ``runs/2026-12-23-tile-signoff-3.rst``
=================  =========  ===============================================

The tile's figure takes each slice at its own run's power. The drop analysis
adds 3 mW for each of the 68 SRAMs and 4 mW for the PLL.

Hand-off views
==============

``make handoff`` rebuilds the views from a clean checkout and writes them into
``build/handoff/``:

- the tile's GDS, with the slices' drawing merged
- the tile's LEF abstract
- the tile's Liberty at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
  0 C)
- the routed netlist, with and without supply pins
- the SPEF of the routed tile
- the SDC of both modes, from ``constraints/tile_func.sdc`` and
  ``constraints/tile_shift.sdc``

The levels also build alone. ``make slice-route`` gives the routed slice,
``make slice-views`` its LEF and Liberty, which are written from its clock-tree
stage and which the tile reads, and ``make tile-route`` the routed tile with its
GDS. The SRAMs and the PLL have no drawing in the kit and stay empty cells in
the GDS, so the chip's merge must supply them. The PLL's views are in
``views/pll/`` (LEF and Liberty at the three corners), with the stub
``rtl/tile_pll.sv`` and the model ``models/tile_pll_model.sv``.

Known limitations
=================

- The tile is not signed off. Its last whole run gave SIGNOFF FAIL on the VDD
  drop alone, 2.574% against the tile's share of 2.5% as it then stood
  (``runs/2026-12-23-tile-signoff-3.rst``). The slice gave SIGNOFF PASS
  (``runs/2026-12-23-slice-signoff-4.rst``). Neither level has been built or
  signed off at one lane, and no hand-off set has been built and checked yet.
- The outline, block and pin positions, bump count, power and every timing, IR
  and clock figure above are two-lane figures.
- The drop analysis assumes bumps at 20 + 40k um from this tile's own corner.
  The tile is not a multiple of 40 um wide or high, so unless the mesh's tile
  pitch is, the chip's bump grid meets most tiles at another phase. The pads
  of the row and column at 540 um reach past the die edge. The PLL's two pads
  are 16 um apart, off the 40 um grid. The drop must be checked again with the
  chip's bump map.
- The slice's share of the clock insertion is 285.5 ps against its 280 ps
  budget, a listed miss, while the core insertion passes
  (``runs/2026-12-23-own-checks-3.rst``).
- No run records the clock insertion from ``fabric_clk`` or ``apb_pclk`` to
  the port registers, which the port budgets count from, and the spread of the
  fabric port registers (within 40 ps by the specification) has not been
  checked.
- The committed constraints take the mean register arrival from a procedure of
  the sign-off installation (``/opt/signoff/sdc.tcl``).
- Scan is checked in shift only. No capture pattern has been run, and the
  reset synchronizers are not on any chain.
- The routed slice's netlist has not been proved equal to the RTL (no answer
  after three jobs, ``runs/2026-12-23-slice-routed-equivalence.rst``). The
  placed netlist is.
- A core reset can leave the last table entries written in some slices only,
  so software reloads them (Wetherby-FPT tile interface, section Table load).
- The PLL's views were written from its stated figures and not
  characterized, so every figure that rests on them is an estimate.
