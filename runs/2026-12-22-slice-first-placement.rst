First placements of the slice
=============================

The slice was placed at 714 ps at the slow corner, with scan flops swapped in, stitched into 8 chains and the
clock gates of the RTL, 5% derates (10% on the SRAMs) and the uncertainty of the functional constraints. The
clock is ideal. Each run is ``make slice-place`` at the flow commit named, with ``LANES=1`` for the one-lane
runs. Slacks are in ps; overflow is the global router's sum over all gcell edges, usage its share of the
routing resources.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Flow
     - LANES
     - Cells
     - WNS
     - TNS
     - Utilization
   * - A
     - 045011f
     - abc60b2
     - 2
     - 103,492
     - -170.1
     - -212,122
     - 64.34%
   * - B
     - 53f2325
     - 6de86e3
     - 1
     - 77,538
     - -59.8
     - -9,245
     - 64.37%
   * - B2
     - 53f2325
     - abc60b2
     - 2
     - 101,595
     - -124.5
     - -67,462
     - 64.21%
   * - C
     - 1eb94ad
     - 6de86e3, reachable ends, growth 1.04
     - 1
     - 74,729
     - +0.8
     - 0
     - 63.07%
   * - D
     - 1eb94ad
     - 6de86e3, reachable ends, growth 1.04
     - 2
     - 100,186
     - -64.2
     - -2,999
     - 62.98%
   * - E
     - 732009b
     - d3deabf
     - 1
     - 78,512
     - -13.6
     - -2,332
     - 63.04%
   * - F
     - 732009b
     - d3deabf
     - 2
     - 95,767
     - -147.9
     - -75,607
     - 62.94%

Causes
------

Run A missed by 170 ps. The worst paths start at the port ``core_rst_n``, which the slice uses unregistered
(``assign rst_n = core_rst_n``), so 357 ps of input budget run on into the force accumulator's sums::

    357.0  357.0 v input external delay
    ...
    873.0   data arrival time   u_force.sum[1][140]$_DFF_P_/D
    -210.2   slack (VIOLATED)   (same path in the one-lane run at 693db7f)

Repair goes by the worst end, found that end out of reach and stopped early, so the DSP paths behind it stayed
unrepaired. With the reset port's paths cut in a copy of the constraints, for diagnosis only, the same netlist
placed with +17.8 ps (and the one-lane netlist of 693db7f with +16.9 ps). The fix belongs in the RTL: the slice
is to register every input at its edge. In runs E and F the reset port also feeds clock-gate enables
(``u_zeta_stage_gate``, ``u_bond.u_stage_gate``) through an AND gate, which is repair's worst end in run F
(-222 ps at the gate before repair). The repair tables are kept with the tools (``tools/logs``).

The remaining misses are the partial-product stage of the DSP element, ``pre_sum`` and ``b_stage1`` to
``partial_low`` and ``partial_high`` (a 25 x 9 product in one cycle). From the failing-path report of run B,
that stage has 560 to 620 ps of logic and 25 to 45 ps of wire, against about 590 ps between the scan flops'
clock-to-output (62 ps), their setup (42 ps) and the 21.5 ps of uncertainty. Wire is not the cause; the stage
is at the edge of the cycle and lands either side of it from run to run. Another stage in the multiplier, or
a narrower partial product, would give it room.

Flow changes
------------

We tried four synthesis settings on the netlist of run B and kept none: a lower price on leaky cells
(-83.5 ps), high effort (-74.6 ps), a 10% late derate in synthesis (-70.0 ps) and 20 ps of extra setup
uncertainty in synthesis (-51.9 ps, but TNS -22,307 ps). These spread around run B's -59.8 ps, as run-to-run
noise does.

Having repair go on with every end within reach, not only the worst, gave -56.2 ps and -1,590 ps TNS on run
B's floorplan, against -59.8 and -9,245. It is a setting of the router's own, so it lives in the tool hooks.

The core was sized from the synthesized area with scan flops, and the placed slices came out at 64.2 to 64.4%.
Port buffers, the scan-enable tree and repair add 4.2% at both lane counts, so the flow now sizes for that
(runs C to F land within 0.1 point of 63%).

At global route the slice uses 31.8% (run E) and 33.8% (run F) of the routing resources, with an overflow of
567 and 420 gcell edges, and no gcell over 108%. The tightest spot of runs B to D was the 0.24 um sliver
between two stacked SRAMs, where crossing wires could still use M2 to M4; the stacks now abut, and the
tightest gcell moved into the logic band (120.8, 104.9 um in run E).

The early sign-off run on the DEF of run B2 (``signoff run signoff/slice.toml --early``) passed
lock, placement (taps of all 108,756 cells), exceptions and constrained, and failed sdc because the slice's
configuration has no ``[[timing.port]]`` entries yet for the port budgets, drivers and loads.

Not run: clock tree (a trial on a stand-in design only), routing, hold, and the equivalence of the placed
netlists.
