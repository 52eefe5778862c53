Lane count from a package file, and the two-lane synthesis
==========================================================

The slice took its lane count from a ``LANES`` parameter whose default was 1, and ``make LANES=2`` reached only
synthesis, as a parameter override. Sign-off reads the RTL from each level's design file, where the tile
instantiates the slice with no override, so a two-lane netlist would have been compared with one-lane RTL and a
two-lane tile bench would have simulated one-lane slices (design review, finding 31). At 05bed22 the count comes
from the package ``lane_count_pkg``, with one copy for each count (``rtl/lanes1``, ``rtl/lanes2``). The slice,
slice control and the two accumulators import it and have no parameter left, synthesis and equivalence lost
their ``lanes=`` option (25d3d25), and every file list names its copy: the Makefile by ``LANES`` (default 1),
``design.json`` and ``designs/slice.json`` the one-lane copy, ``designs/tile_two_lane.json`` and
``designs/slice_two_lane.json`` the two-lane copy.

One lane unchanged
------------------

At one lane the synthesized netlists of the new RTL are byte for byte those of release 1.1 (``cmp`` of
``build/slice/synth.v`` and ``build/synth/tile/synth.v`` with the same files of the release run of 17adb2e).
Equivalence of the new RTL with that release run's layouts passed (``make eqcheck-slice`` and
``make eqcheck-tile`` with ``EQUIVALENCE_STAGE=final``, the level folders pointed at the release run's build)::

    slice       EQUIVALENT (exit 0)  check 14 s; netlist .../slice/3_place.v (sha256 912a2e8004e9); RTL from rtl, rtl/lanes1
    slice-final EQUIVALENT (exit 0)  check 2 s; netlist .../slice/final.v (sha256 ac61bd59d09e); against .../slice/3_place.v
    tile        EQUIVALENT (exit 0)  check 7 s; netlist .../tile/final.v (sha256 9e9cc77dbdf0); RTL from rtl, rtl/lanes1

Two-lane synthesis
------------------

``make synth-counts`` at 05bed22 synthesized the slice with each package copy and the top with the slices and
the PLL as black boxes, at the slow corner against the functional constraints at 714 ps. Counts are cells
without the SRAMs, the slices and the PLL, before the scan swap, taps and placement repair. No layout was made.

.. list-table::
   :header-rows: 1

   * - Level
     - Lanes
     - Cells
     - Registers
     - Clock gates
     - First synthesis (53f2325)
   * - slice
     - 1
     - 73,567
     - 19,099
     - 94
     - 77,538
   * - slice
     - 2
     - 95,395
     - 23,520
     - 100
     - 101,595
   * - top
     - (black box)
     - 45,751
     - 13,781
     - 0
     - 43,048

The slice is 6.1% smaller at two lanes and 5.1% smaller at one lane than at the first synthesis. The RTL and
the synthesis script have both changed since 53f2325, and this run does not separate their shares. The top has gained the table-write state of release 1.0 and the registered atom port of 1.1 since then. The
two-lane tile comes to about 427,000 cells (four slices and the top) against the planned 310,000, and the slice
stays inside the 110,000 cells that one sign-off level fits on this machine. By synthesis's own estimate, with
ideal clocks and fan-out wires, the worst slack is -251 ps at two lanes against -227 ps at one lane, both before
the repair that the flow's later stages make.
