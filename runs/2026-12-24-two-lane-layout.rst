Two-lane derivative: first full pass and closure
================================================

The derivative ``slice_two_lane`` and ``tile_two_lane`` was built at full size from the frozen RTL with the
two-lane package (``make LANES=2``), into ``build/slice_two_lane``, ``build/synth/tile_two_lane`` and
``build/tile_two_lane``, with the same scripts as the one-lane levels. Sign-off ran with the derivative's locked
limits (``signoff run signoff/slice_two_lane.toml`` and ``signoff/tile_two_lane.toml``, each with ``--record``).
Power, drop, clock and timing figures rest on the SRAMs' typical views and are estimates.

Synthesis and outlines
----------------------

The slice synthesized to 95,411 cells (sign-off's size check counts 95,037 without buffers and ties, against
the 140,000 planned), 23,520 of them registers. The top's netlist is byte for byte the one-lane one, since the top
has no lane count of its own. The outlines follow the specification's rules (Floorplan, sections Slice outline
and Tile outline):

.. list-table::
   :header-rows: 1

   * - Item
     - One lane (1.1)
     - Two lanes
   * - Slice cells in the floorplan stage, scan, SRAMs (um2)
     - 11,652, 1,392, 14,085
     - 14,989, 1,715, 14,085
   * - Slice core, die (um)
     - 205.74 x 213.84, 210.06 x 218.16
     - 219.78 x 227.61, 224.10 x 231.93 (51,976 um2)
   * - Slice utilization, placed
     - 62.95%
     - 62.87%
   * - Tile die (um)
     - 513.22 x 516.24 (264,943 um2), aspect 0.994
     - 541.30 x 542.16 (293,469 um2), aspect 0.998
   * - Channel between slices
     - 11.928 um
     - 11.988 um
   * - Bumps
     - 13 x 13 from 20 um
     - 14 x 14, centred (from 10.648 and 11.080 um)

First pass
----------

Both levels routed at the first try, with no overflow left to the detailed router beyond the allowed edges
(slice 3 at global route, tile 0) and 0 router violations. The slice gave SIGNOFF PASS (27 checks; setup
+19.8 ps, hold +9.3 ps at FF, drop 0.314%, power 196.5 mW, mutants 96.7% with control 90%, lines 100% and
branches 99.66%). The tile failed three checks::

    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 1 pins over; worst rebuffer5744/Y 0.3225 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[39]
    FAIL  ir           3 of 4 items passed
            fail drop/VSS: 2.7603 % (at most 2.6), 19.3 mV at u_slice_nw (116.37, 423.903)
    ERROR rebuilt      there is no file build/views/pll/tile_pll.lef
    SIGNOFF FAIL tile_two_lane (not signed off): 27 passed; failed: ir, electrical, rebuilt

Every other tile check passed: setup +37.2 ps and hold +4.8 ps in both modes at SS, TT and FF, the clocks
(port skew 25.1 ps, clock slew 39.2 ps), the throughput goal (``bench_cycles_per_atom`` 3.000, whole frame
7.268), mutants 100% with control 85%, coverage 99.87% and 99.47%, DRC, LVS, equivalence and the levels check
against the slice's run. Each miss went into ``signoff/pending`` with its figure.

Causes and fixes
----------------

Port buffer. The last flop of chain 39 (``u_apb_registers.sequence_step[0]``) drives ``scan_out[39]`` and
functional logic together. At one lane placement repair had buffered that port for slew, because the flop stood
farther from it; at two lanes the wire was short and the port kept the flop as its driver. After placement
repair, an output port whose driver is neither a buffer nor an inverter now gets a BUFx4f of its own. On the
one-lane tile no such port exists, so the step inserts nothing and the placement is not legalized again.

Slew. ``rebuffer5744``, a BUFx2 that the repair on the extracted wires added, drives ``wd_in[68]`` of both
position-cache SRAMs across the spine's middle column and read 320.3 ps in the flow's own timer against 320. The
route stage now extracts once more after that repair and, only where a slew or capacitance limit is broken,
repairs once more with 3% of each slew limit in hand, since sign-off's extraction reads such slews about 1%
higher. The one-lane tile has no violation there and is left as it is.

Drop. Both nets were worst in the west slices (VSS 19.3 and 18.5 mV, VDD 14.1 and 13.9 mV) and better in the
east ones (VSS 15.0 and 14.4 mV, VDD 7.8 and 6.9 mV). The slices are mirrored about the spine, but the bump
array started 20 um in from the southwest corner. In each slice's own frame the bump columns crossed the west
slices 15.7 um past each multiple of the 40 um pitch from their outer edge and the east slices 37.5 um past it,
and the 14th column and row stood at 540 um, with half of each pad past the die's edge. The array is now centred on any axis where its last pads would
leave the die. On the two-lane die it starts at 10.648 and 11.080 um, every pad lies within the die, the M8 and
M9 straps move with it, and the west and east slices meet the columns at the same phase. The one-lane array
still starts at 20 um.

Rebuilt views. The first run was started without ``make pll-views``; ``make signoff`` builds them.

Drop attempts
-------------

Sign-off's power check extracts the routed wires, so the drop could not be judged on the placed tile (its run on
``3_place.def`` stopped with "extraction found no routed net"). The whole tile flow takes about six minutes, so
each grid was routed and judged with ``signoff run --only power,ir,electrical`` on a configuration of its own.

.. list-table::
   :header-rows: 1

   * - Bump array
     - VSS worst (mV): sw, nw, se, ne
     - VDD worst (mV): sw, nw, se, ne
     - Tile figure
   * - from 20 um (first pass)
     - 18.5, 19.3, 14.4, 15.0
     - 13.9, 14.1, 6.9, 7.8
     - VSS 2.760%, VDD 2.020%
   * - centred, from 10.648 and 11.080 um (kept)
     - 17.5, 17.7, 18.7, 18.8
     - 14.8, 15.5, 13.5, 14.2
     - VSS 2.682%, VDD 2.21%

The centred array brought the slices to the same phase and the worst drop down by 0.5 mV, but not under the
2.6% share. In every slice VSS now reads 3 to 5 mV above VDD, while at one lane VDD was the worse net (16.7
against 13.8 mV in the east slices), so the gap between the nets follows where the straps of each net meet the
slices' pins. Its cause was not found in this session, and the miss stays in ``signoff/pending``. The slice's
0.314% and the tile's 2.682% add to 2.996% against the specification's 3% per core rail, but the tile's share
is 2.6%, and that limit stands.

Final tile run
--------------

The tile of 13df92f (the flow of d87b7ab, the centred array) was judged by a whole run with ``--record``::

    FAIL  ir           drop/VSS: 2.6821 % (at most 2.6), 18.8 mV at u_slice_ne (425.47, 423.903)
    SIGNOFF FAIL tile_two_lane (not signed off): 27 passed; failed: electrical, rebuilt; open: ir

The electrical and rebuilt checks failed only on pending rows left from the first pass, under which nothing
failed any longer (slew, port buffers and the PLL views all passed); the rows were removed after the run. Setup
+49.2 ps and hold +3.8 ps in both modes at SS, TT and FF, port skew 21.0 ps, clock slew 37.8 ps, throughput
3.000 (whole frame 7.268), power 873.5 mW, mutants 100% with control 85%, coverage 99.87% and 99.47%, DRC,
LVS, equivalence, levels and goals all passed. VDD read 2.21%, VDDPLL 0.23% and VSSPLL 0.08%.

Own checks on the two-lane levels
---------------------------------

``make LANES=2 checks check-floorplan`` on the final layouts (``build/checks_two_lane``); every check prints a
``measured:`` line naming the two-lane folders and a ``PASS  lanes`` line:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - core insertion from ``u_pll/clk_out``
     - 616.7 ps (600.2 with the array from 20 um)
     - 650 ps
   * - shares: PLL to slice pin, inside the slice
     - 301.1 to 308.6 ps, 285.5 ps
     - 320 ps, 300 ps
   * - skew across slices
     - 7.5 ps
     - 120 ps
   * - SLVT share: slice, top, tile with its slices
     - 13.86%, 14.89%, 13.98% (525,000 cells flat)
     - 35%
   * - flat timing across both levels
     - func: setup +21.2 ps at SS, hold +5.1 ps at FF; shift: +56.8 ps, +5.1 ps
     - no negative slack
   * - four-state run
     - no unknown control output in 1,111 samples after reset
     - none
   * - scan shift
     - slice 8 chains, 23,520 flops; tile 40 chains, 107,839 flops
     - every flop on a chain
   * - floorplan
     - slice 62.87%, 2 lanes as configured; tile 0.2% from square, channels 11.99 um, top chains up to
       2,017 flops against the slice's 2,940, PLL keep-out and supply apart, pin sides, regions
     - 63%, 10%, 12 um
   * - PLL rail
     - VDDPLL 0.227%, VSSPLL 0.076% (``make LANES=2 check-pll-rail`` on the final run)
     - 2%

Bad input (finding 33). ``make checks-lanes-bad`` at one lane runs every check with ``LANES=2`` against the
one-lane folders; each stops on its lane guard, and the target passes (eleven of eleven)::

    PASS  lanes-check-insertion fails on its bad input: FAIL  lanes: 1 triplet lanes (0) in build/slice/final.def, 2 built
    PASS  lanes-check-pll-rail fails on its bad input: FAIL  lanes: build/signoff/tile is a run of tile, 1 triplet lanes (signoff/tile.toml, design.json, rtl/lanes1/lane_count_pkg.sv), 2 built
    PASS  lanes-check-fourstate fails on its bad input: FAIL  lanes: design.json lists rtl/lanes1/lane_count_pkg.sv, 1 triplet lanes, 2 built
    PASS  lanes-check-floorplan-tile fails on its bad input: FAIL  lanes: 1 triplet lanes in build/slice/synth.v (0), the configuration has 2
    PASS  lanes-flat-timing-outline fails on its bad input: FAIL  lanes: build/tile/final.def against tests/cases/checks_bad/lanes/force_slice.lef: die 513.216 x 516.240 um, the outline of a 224.100 x 231.930 um slice is 541.296 x 542.160 um

The skew, SLVT, scan-shift, flat-timing and slice floorplan checks and the SLVT outline guard failed the same
way. The guard of the insertion check's tile pass is not seen failing on its own there, since its slice pass
stops first; it shares the outline guard of flat timing, which is.

One lane unchanged
------------------

A clean clone of 424a47e (the checks that follow the lane count) rebuilt both one-lane levels from synthesis,
and the same clone at d87b7ab (the flow fixes above) rebuilt the tile's stages again, whose inputs had changed.
Both times the routed DEFs had the SHA-256 of release 1.1 and of the release run of 7fc53d4, slice
``4df74f0c...2972`` and tile ``8ab03a20...902e``. On the one-lane tile the new
steps print ``pdn: bumps from 20.000, 20.000 um``, ``place: 0 output ports buffered`` and ``route: 0 slew and
capacitance violations on the extracted wires``. In the same clone the one-lane steps of CI's last lane
passed: equivalence of the routed slice and tile, both planted equivalence faults found, the floorplan check
and its bad inputs, SLVT share, four-state run, scan shift and ``make check-bad``. The one-lane levels were not
signed off again, since nothing of their layouts changed.

Not run
-------

The derivative's hand-off views, ``make signoff`` at two lanes and a release run, and CI with the two-lane levels
were not run; they come with the derivative's release. The two-lane tile's ``rebuilt`` check passed only in the
final run, once ``make pll-views`` had written the PLL views.

The routed two-lane tile of 13df92f, drawn from its merged GDS (``make LANES=2 tile-gds-picture GDS_PICTURE_WIDTH=700``,
reduced to 64 colours):

.. image:: 2026-12-24-tile-two-lane.png
   :width: 350
   :alt: routed two-lane tile drawn from its merged GDS
