===================================
Wetherby-FPT tile integration notes
===================================

The tile (``tersoff_tile``) is one hardened block of the accelerator's 64-tile
mesh, in ASAP7 at a nominal 0.7 V. It holds four placed copies of the hardened
slice (``force_slice``) around a north-south spine, four SRAMs in the spine and
its own PLL in the southwest corner. The port behavior is given in the
Wetherby-FPT tile interface, and the floorplan rules in the Wetherby-FPT tile
specification, section Floorplan.

The slice has one triplet lane (LANES = 1). The figures below are those of
the one-lane build of 8ec5bbe (runs/2026-12-23-one-lane-build.rst) and of the
sign-off runs named beside them, and the positions are those that the
floorplan script at 8ec5bbe gave that build. Figures that rest on the SRAMs'
typical-only views, which is every timing, power, IR and clock figure, are
estimates.

Outline
=======

The tile is 513.22 x 516.24 um (264,943 um2), with an aspect of 0.994
(runs/2026-12-23-one-lane-build.rst). The outline follows from the one-lane
slice outline, 210.06 x 218.16 um (the same record), as the Wetherby-FPT tile
specification derives it in section Tile outline. The floorplan script at
8ec5bbe places the blocks as below, in um from the southwest die corner.

============  =================  ===========  ==========================================
block         origin             orientation  note
============  =================  ===========  ==========================================
u_slice_sw    (4.32, 64.128)     R0
u_slice_nw    (4.32, 294.216)    MX           11.928 um channel to u_slice_sw
u_slice_se    (299.38, 64.128)   MY
u_slice_ne    (299.38, 294.216)  R180
u_pll         (8.016, 8.000)     R0           30 x 40 um, pins on its north side
============  =================  ===========  ==========================================

The spine between the slices runs from x 214.38 to 299.38 um, with its center
line at x 256.88 um. The east-west channels are centered on y 288.25 um.

Pins
====

Pins sit on the die edge in bit order, so buses run straight to the spine. The
positions are pin centers as the floorplan script at 8ec5bbe placed them on the
one-lane outline, but for the south row west of the spine, which the scan ports
of chains 36 to 39 lengthened (fbcaed0, runs/2026-12-23-scan-chains.rst). The
exact shapes are in the tile's LEF abstract.

=====  ======================================  =====  =====  =========================================================
edge   ports, in order along the edge          pins   layer  position (um)
=====  ======================================  =====  =====  =========================================================
west   ``atom_in_valid``,                      258    M4,    y 280.08 to 296.46, centered on the east-west channel,
       ``atom_in_data[0]`` to ``[255]``,              M6     south to north. Pins alternate M4 and M6, starting on
       ``atom_in_ready``                                     M4. The 129 M4 pins lie 0.096 um apart from y 282.11 to
                                                             294.40, the 129 M6 pins 0.128 um apart from y 280.08
                                                             to 296.46.
east   ``force_out_valid``,                    258    M4,    as the west edge
       ``force_out_data[0]`` to ``[255]``,            M6
       ``force_out_ready``
north  ``ring_in_data[0]`` to ``[511]``,       513    M7     x 224.14 to 289.68, 0.128 um apart, centered on the
       ``ring_in_valid``                                     spine, west to east
north  ``fabric_rst_n``, ``fabric_clk``,       3      M5     x 256.38, 256.86 and 257.34
       ``ring_rst_n``
south  ``ring_out_data[0]`` to ``[511]``,      513    M7     as ``ring_in`` on the north edge
       ``ring_out_valid``
south  ``pll_ref_clk``, ``core_rst_n``,        135    M5     x 50.03 to 114.35, 0.48 um apart, west to east, starting
       ``test_mode``, ``scan_en``, APB                       4 um east of the PLL keep-out
       (pclk, presetn, psel, penable, pwrite,
       paddr, pwdata, prdata, pready,
       pslverr, buses from bit 0), then
       ``scan_in[n]``, ``scan_out[n]`` for
       chains 0 to 15 and 32 to 39
south  ``scan_in[n]``, ``scan_out[n]`` for     32     M5     x 398.84 to 413.72, 0.48 um apart, centered between
       chains 16 to 31                                       the spine and the east edge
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
and VDD straps at 20.000 + 6.154k um, from the south edge on M8 and from the
west edge on M9, and they stop at the PLL keep-out. On the one-lane outline the
grid script at 8ec5bbe draws 81 M8 straps of each net (k = 0 to 80), and on M9
81 VSS straps (k = 0 to 80) and 80 VDD straps (k = 0 to 79).

The drop analysis feeds the grid from 16 um bump pads on a 40 um pitch,
centered at (20 + 40i, 20 + 40j) um for i and j from 0 to 12. A pad is VDD when
i + j is even and VSS when it is odd. The pads at (20, 20) and (20, 60) fall on
the PLL keep-out and are left out, so there are 84 VDD pads and 83 VSS pads.
Each pad feeds the M9 straps of its net under it every 2 um over 12 um. Half of
the pads have three straps of their net under them and the others two (42 and
42 for VDD, 42 and 41 for VSS), which gives 1,416 feed points on VDD and 1,438
on VSS. The feed points are in ``signoff/tile_power.toml``, which the grid
script writes and the floorplan stage compares with the committed copy.

The PLL's supply pins are on M8 (VDDPLL at y 15.2 to 16.8 and 31.2 to 32.8 um,
VSSPLL at y 23.2 to 24.8 and 39.2 to 40.8 um, across the PLL). The grid script
draws the PLL's own M9 straps over it, 1.6 um wide from y 8 to 48 um, VDDPLL
centered at x 10.016, 18.016, 26.016 and 34.016 um and VSSPLL at x 14.016,
22.016 and 30.016 um. The analysis feeds them from one VDDPLL pad centered at
(23.016, 20.0) um and one VSSPLL pad at (23.016, 36.0) um. Each of these pads
covers two straps of its net (VDDPLL at x 18.016 and 26.016 um, VSSPLL at
22.016 and 30.016 um), 14 feed points each. The PLL draws 4 mW, about 6 mA at
0.7 V.

Static drop at one lane, at the typical corner with each SRAM at 3 mW and the
PLL at 4 mW (estimates):

==========  ==================  ======================  ===========================================
rail        share               measured                record
==========  ==================  ======================  ===========================================
VDD, VSS    0.4% in the slice   0.352% (2.46 mV)        runs/2026-12-25-port-repairs.rst
VDDPLL      2%                  0.227% (VSSPLL 0.076%)  runs/2026-12-25-port-repairs.rst
==========  ==================  ======================  ===========================================

In the tile, VDD and VSS have a share of 2.6%. The worst drop over both rails
is 2.386% (16.7 mV, on VDD; VSS 1.97%) in the tile's one-lane sign-off (runs/2026-12-23-tile-signoff-4.rst).
The two core shares add to 3% per rail.

PLL keep-out
============

The keep-out extends 8 um around the PLL, from x 0.02 to 46.02 um and y 0 to
56.0 um (the floorplan script at 8ec5bbe, as at two lanes). It has no cells and
no rows. M1 to M7 are blocked over all of it but a slot from the PLL's north
edge (y 48 um) to the keep-out's edge (y 56 um), from x 9.99 to 34.00 um, which
only the PLL's own signal nets use. The core grid is kept out on every layer,
and on M8 and M9 the tile draws only the PLL's own supply straps there.
Chip-level wires must not cross the keep-out on M1 to M7. The specification
sets no rule for M8 and M9 over it.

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
reference) and is defined at the PLL's output pin. On the routed one-lane tile
(runs/2026-12-25-port-repairs.rst) its insertion to the latest core register
is 599.3 ps against the 650 ps limit, and the skew across the slices 16.8 ps.
The PLL output reaches the four slice clock pins in 286.0 to 302.8 ps, within
the 320 ps share, and a slice's own tree takes 296.5 ps of its 300 ps share
(Wetherby-FPT tile specification, section Core tree). These figures are
estimates. The core comes out of reset only while
``pll_ref_clk`` and ``apb_pclk`` both run, because the PLL control and its
reset sequence run on ``apb_pclk``. Which clocks may stop is given in the
Wetherby-FPT tile interface, section Clocks, resets and test.

Resets
======

All four resets are active low, asserted asynchronously and released inside the
tile through synchronizers. They need no relation to any clock and no order
among them, but ``core_rst_n`` must be asserted from power-up, because
PLL_CTRL, the PLL enable included, has no defined value until the first core
reset.

- ``core_rst_n`` resets the core and runs the PLL control's sequence. The core
  is up (STATUS bit 1 clears) within the time after the release that the
  Wetherby-FPT tile interface gives in section Resets at the ports. A table
  write that had not reached every slice may be lost, so software loads again
  the entries written since the last completed frame.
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

The tile has 40 mux-scan chains on ``scan_in[39:0]`` and ``scan_out[39:0]``,
each within one clock domain. The top level's flops are cut into chains no
longer than a slice chain, so the slices' chains set the shift time.

=======  ============================  ===============================  ============================
chains   flops of                      shift clock                      flops, one lane
=======  ============================  ===============================  ============================
0-7      ``u_slice_sw``                ``pll_ref_clk`` (core tree)      2,440 a chain
8-15     ``u_slice_nw``                ``pll_ref_clk`` (core tree)      2,440 a chain
16-23    ``u_slice_se``                ``pll_ref_clk`` (core tree)      2,440 a chain
24-31    ``u_slice_ne``                ``pll_ref_clk`` (core tree)      2,440 a chain
32-36    top-level core logic          ``pll_ref_clk`` (core tree)      2,384 or 2,385 a chain
37-38    fabric logic, ring stations   ``fabric_clk``                   1,785 each
39       APB slave, PLL control        ``apb_pclk``                     110
=======  ============================  ===============================  ============================

The slice has 19,520 scan flops on its 8 chains, and the tile 93,684 on 40, of
which 15,604 are the top level's (runs/2026-12-25-port-repairs.rst). Every stage
inverts the shifted bit. The layout flow stops, and the floorplan check fails,
when a top chain would hold more flops than the slice's longest chain.

A pattern is shifted in and out as follows:

1. Hold ``test_mode`` at 1 and the four reset pins high. In ``test_mode`` the
   PLL's enable is forced low, the bypass mux feeds the core tree from
   ``pll_ref_clk``, and lock no longer holds the core reset.
2. Hold ``scan_en`` at 1 and drive ``pll_ref_clk``, ``fabric_clk`` and
   ``apb_pclk`` at 10 ns.
3. Shift every chain for as many cycles as the longest chain holds flops,
   2,440 at one lane (a slice chain), which takes 24.40 us. A shorter chain
   takes its filler bits first, so that they have left it when the shift
   ends, and the bits that it holds come out in the first cycles of the next
   shift.

The project's shift check (``scripts/scan_shift.py``, ``make
check-scan-shift``) drives all three clocks from one source, changes the chain
inputs on the falling edge and reads the outputs just before it. It passes on
the routed one-lane tile with its slices, through all 40 chains, and reads
2,440 flops on the longest (runs/2026-12-25-port-repairs.rst).

Power
=====

Power is taken over the workload run's frames (from ``workload_start_ns`` to
``workload_end_ns`` of the bench), and both figures are estimates. A one-lane
slice draws 175.1 mW and the tile with its four slices 790.0 mW in the
one-lane sign-off of runs/2026-12-25-port-repairs.rst. The tile's
figure takes each slice at its own run's power. The drop analysis adds 3 mW
for each of the 68 SRAMs and 4 mW for the PLL.

Hand-off views
==============

``make handoff`` builds the views from the routed levels and writes them into
``build/handoff/``. It runs the flow only for a level whose routed files are
missing, and a second call changes nothing. For the tile it writes:

- the GDS, with the slices' drawing merged
- the LEF abstract, with its supply pins at the bumps
- the Liberty at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
- the port budgets at each of these corners, as SDC and as a table
- the routed netlist, with and without supply pins
- the SPEF of the routed tile
- the SDC of each mode at each of these corners
  (``tersoff_tile_func_ss.sdc`` to ``tersoff_tile_shift_ff.sdc``), from
  ``constraints/tile_func.sdc`` and ``constraints/tile_shift.sdc`` with every
  port delay resolved to a number against the clock at the pin

The slice's GDS, abstract, Liberty and register latencies at the three
corners, its netlists, SPEF and its SDC of each mode and corner
(``force_slice_func_ss.sdc`` to ``force_slice_shift_ff.sdc``, resolved in the
same way) go into ``build/handoff/slice/``, and a README and a checksum
manifest cover the whole set.

Integration reads the budget SDC of a corner with the tile's Liberty of that
corner. The SDC of each mode times a level's routed netlist over its SPEF, and
the tile's also needs the PLL's views from ``views/pll/``. The committed
constraints count each port budget from the mean register clock arrival,
which a procedure of the sign-off installation finds. The hand-off reads them
in OpenROAD over the routed netlist and its SPEF, a mode and corner a session
as sign-off does, and writes each port delay as the budget plus the reference
register's clock arrival for an input, or less it for an output (the late
arrival for the latest delay, the early one for the earliest). These files
source nothing, so they can be read without the sign-off installation.

``make handoff-check`` reads the views back. It loads the tile's abstract and
its timing model at each corner over a wrapper that instantiates the tile, and
times the ports against that corner's budgets. It reads each mode's SDC of
both levels alone over the level's netlist and SPEF, fails on a file that
sources or includes another, and compares every port delay and the worst setup
and hold slack of each port group with those of the committed constraints.
``make handoff-check-bad`` shows it failing on an abstract cut off halfway, on
a late input budget, on the committed tile constraints, which source the
sign-off's procedure, and on a resolved file with one delay moved by 5 ps. The
release run builds the views and reads them back (runs/2026-12-23-release-1.1.rst).
``make signoff`` also builds the views and ends with the read-back.

The levels also build alone. ``make slice-route`` gives the routed slice,
``make slice-views`` its LEF and Liberty, which are written from its clock-tree
stage and which the tile reads, and ``make tile-route`` the routed tile with its
GDS. The SRAMs and the PLL have no drawing in the kit and stay empty cells in
the GDS, so the chip's merge must supply them. The PLL's views are in
``views/pll/`` (LEF and Liberty at the three corners), with the stub
``rtl/tile_pll.sv`` and the model ``models/tile_pll_model.sv``.

Known limitations
=================

- Release 1.0 is signed off at both levels (runs/2026-12-23-release-1.0.rst).
  The first release run of 1.1 failed the tile's static drop alone (VSS
  2.730% against 2.6% at the atom FIFO's region,
  runs/2026-12-23-release-1.1.rst). The FIFO's region is now 80 um tall, and
  the tile's VSS reads 1.974% (runs/2026-12-24-atom-fifo-drop.rst).
- The drop analysis assumes bumps at 20 + 40k um from this tile's own corner.
  The tile is not a multiple of 40 um wide or high, so unless the mesh's tile
  pitch is, the chip's bump grid meets most tiles at another phase. The PLL's
  two pads are 16 um apart, off the 40 um grid. The drop must be checked again
  with the chip's bump map.
- The fabric tree reaches the atom port's registers at the west pins, about
  200 um west of the spine. Sign-off's clocks check judges the registers at
  every port against their mean arrival, but no run records the insertion
  from ``fabric_clk`` or ``apb_pclk`` itself.
- The committed constraints take the mean register arrival from a procedure of
  the sign-off installation (``/opt/signoff/sdc.tcl``). The hand-off's SDC
  files have it resolved over the hand-off's own SPEF, which the router
  extracted. Sign-off extracts the layout afresh, and on its parasitics the
  procedure picks other reference registers with other clock arrivals, so the
  delays at the pins in sign-off's reports differ from the hand-off's.
- Scan is checked in shift only. No capture pattern has been run, and the
  reset synchronizers are not on any chain.
- The routed slice's netlist is proved equal to the RTL through its placed
  netlist on the two-lane slice of e46f7b4
  (runs/2026-12-23-slice-routed-equivalence-2.rst). No record covers the
  equivalence of the one-lane netlists.
- A core reset can leave the last table entries written in some slices only,
  so software reloads them (Wetherby-FPT tile interface, section Table load).
- The PLL's views were written from its stated figures and not
  characterized, so every figure that rests on them is an estimate.
