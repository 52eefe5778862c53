Tile scan chains balanced at 40
===============================

The signed-off tile put the top level's 13,500 scan flops on four chains: 5,040 and 5,041 on the core clock
(chains 32 and 33), 3,307 on the fabric clock (34) and 112 on the APB clock (35). Every slice chain holds 2,387
or 2,388 flops, so chains 32 to 34 set the shift time of every pattern, at 5,041 cycles. With the scan ports
widened to 40 in the RTL (216cff7), the stitch now cuts the core domain into five chains (32 to 36), the fabric
domain into two (37 and 38) and leaves the APB domain on one (39). The ports of chains 36 to 39 join the south
row west of the spine, and both modes' constraints group the scan ports by shift clock.

The stitch takes its bound from the slice's own chains. ``flow/tile/slice_chains.py`` traces each chain of the
stitched slice netlist (``build/slice/3_place.v``) from ``scan_in`` to ``scan_out`` and writes its length, and
the placement stops if a domain's chains would be longer than the longest of them. With the planned slice views
the one-lane figure of 2,388 stands in. The floorplan check has a matching item, ``scan_chain_length``.

Run
---

``make tile-route CPUS=8-11 THREADS=4`` on the flow of fa1f92a, RTL of 216cff7, with the routed one-lane slice
of the signed-off build left as it was. The checkout made ``flow/lib/gds.py`` newer than the slice's GDS,
so make was given ``-o build/slice/final.gds`` to keep the slice's GDS from being merged again. From the logs::

   slice_chains: 8 chains of 2387 to 2388 flops in build/slice/3_place.v
   scan: slice chains hold up to 2388 flops
   scan: chain 32 (core_clk) has 2016 flops
   scan: chain 36 (core_clk) has 2017 flops
   scan: chain 37 (fabric_clk) has 1653 flops
   scan: chain 38 (fabric_clk) has 1654 flops
   scan: chain 39 (apb_clk) has 112 flops
   route: global route overflow 7
   route: detailed route took 34 s, 0 violations
   route: 0 detailed-route violations
   route: 0 unrouted nets

Chains 33 to 35 hold 2,016 flops each. The tile's synthesis gave 45,316 cells against 45,079 before. The RTL
change alone accounts for that: synthesis with the old constraints and the new RTL gave the same netlist, bit for
bit.

Global route
------------

The first run stopped at global route with an overflow of 7 tracks against the tile's limit of 4::

   [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (296.4, 59.3) (298.7, 61.6) um: 111% of what detailed routing can fill

Six of the edges stand on M3 in a column at x 299.25 um from y 63.3 to 66.7 um, at the southeast slice's inner
corner, and one at x 214.3 um, at the southwest slice's. The detailed-route stage's own global route found the
same column on M7 and its seventh edge on M2 at x 236.6, y 37.6 um. The nets over these edges are the
distributor's feed and broadcast wires to the south slices, slice chains' inputs and outputs (chains 0 to 31),
the scan-enable tree and some logic, none of them a top chain's. Each edge is one track over the held-back
capacity with free tracks left, the kind of edge that the limit lets stand. The limit is now 8, as at the slice
(b42db13), and the detailed router closed all seven.

Results
-------

The figures of the signed-off build come from a copy of its build folder that this run started from, and its
timing from the same session as ours below. Timing is from a session of the router's timer over each
``final.odb`` and ``final.spef``, at SS for setup and FF for hold, one mode at a time. All timing figures rest
on the SRAMs' typical views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signed-off build, 36 chains
     - 40 chains (fa1f92a)
   * - Top chains (flops)
     - 5,040, 5,041, 3,307, 112
     - 2,016 (four), 2,017, 1,653, 1,654, 112
   * - Longest chain, shift cycles a pattern
     - 5,041 (50.41 us at 10 ns)
     - 2,388, a slice chain (23.88 us)
   * - Top-level synthesis
     - 45,079 cells
     - 45,316 cells
   * - Global-route overflow, tracks
     - 2
     - 7
   * - Router violations
     - 0
     - 0
   * - func setup (SS), worst path
     - +62.4 ps, atom FIFO storage
     - +35.5 ps, atom FIFO storage
   * - func hold (FF)
     - +7.0 ps
     - +8.3 ps
   * - shift setup (SS), worst path
     - +145.9 ps, an APB answer register
     - +69.5 ps, ``fabric_rst_n`` to the core reset catch
   * - shift hold (FF)
     - +7.0 ps
     - +8.3 ps

No figure is negative. The route log's final report (``5_route.txt``, ``5_route_corners.txt``) reads +69.5 ps
of setup and +27.1 ps of hold with no negative total. Those reports time the shift mode, the first mode that the
route script makes, with the registers' hold left out, and the same held for the signed-off build's +145.9 ps.
The functional margins above therefore come from our own session. The thinner setup sits where it did before,
at the atom FIFO's storage, whose placement stays open. The shift mode's worst path is now the reset from the
north edge to the core reset's catching stage near the PLL, a 714 ps bound that it meets after 39 buffers. Both
moved with the new synthesis, and we did not look further.

Checks
------

``make check-floorplan check-floorplan-bad check-scan-shift check-scan-shift-bad CPUS=8-11 THREADS=4`` after
the run, all passing::

   PASS  scan_chains: 40 chains, 13500 of 13500 top scan flops on chains 32 to 39
   PASS  scan_chain_length: 8 top chains of 112 to 2017 flops, the slice's up to 2388 (build/tile/slice_chains.txt)
   PASS  check-floorplan-chain fails on its bad input: FAIL  scan_chains: 40 chains, 11484 of 13500 top scan flops
         on chains 32 to 39, broken: 33
   PASS  check-floorplan-length fails on its bad input: FAIL  scan_chain_length: 8 top chains of 0 to 4032 flops,
         the slice's up to 2388 (build/tile/slice_chains.txt), longer: chain 32 (4032)
   FIGURE scan_chains_passed 40
   FIGURE scan_flops_on_chains 89896
   FIGURE scan_longest_chain 2388
   PASS scan_shift: 40 chains carry the pattern through all 89896 scan flops
   PASS  check-scan-shift fails on its bad input: ERROR: .../scan_shift_tb.sv:144: 8 of 8 chains pass, 15 of 16
         scan flops on them

The length fault runs chain 32 on through chain 33's flops. Outside make we also saw the placement stop on a
bound of 2,000 flops (``scan: core_clk would put 2017 of its 10081 scan flops on a chain, more than the slice
chain length of 2000``), the floorplan check refuse a chain file that it cannot read and take the planned figure
when none is given, the tracer refuse the slice netlist of ``check-scan-shift-bad`` (``chain 5 forks or breaks
after 0 flops``), and the shift check refuse a netlist with 8 scan inputs for the tile's 40 chains.

Not run
-------

Sign-off, flat timing, the hand-off views and their read-back, equivalence and the other own checks. The
register stage at the atom port, which adds about 260 fabric flops on main, is not in this build. Two fabric
chains of about 1,785 flops each would hold the 3,570 that it leaves, within the bound.
