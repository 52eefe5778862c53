Static drop at the atom FIFO's region
=====================================

The release run of 1.1 failed the tile's static drop alone (``runs/2026-12-23-release-1.1.rst``)::

    fail drop/VSS: 2.7299 % (at most 2.6), 19.1 mV at clkbuf_leaf_32_fabric_clk (274.86, 147.96)

The worst point was the northeast corner of the atom FIFO's region, 39.6 x 60 um, where the FIFO's 2,048
storage flops and their fabric clock leaves stood together. We made the region 80 um tall, which spreads the
same cells over a third more area, and then fixed what the taller region broke. Each layout below was routed
from the same RTL and slice (3a75b19, 8ec5bbe) and judged with ``signoff run --only`` on the routed tile. The
drop, power and clock figures rest on the SRAMs' typical views and are estimates.

Note that a tile run of ``ir`` with ``--only`` counts the slices' power only when the slice's own sign-off run
lies under ``build/signoff/slice``: the note "each force_slice counts with the 173.6 mW of its own run" shows
it. The first reading of the 80 um region (VSS 2.234%) had no slice run beside it; with one, the same layout
read 2.236%, so the drop at that point comes from the top's own cells.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off subset
     - Result
   * - Region 80 um tall, scan-enable fanout 16
     - electrical
     - 5 pins over 0.32 ns of slew, worst ``load_slew12198/A`` 0.333 ns
   * - The same, test ports repaired with a 20 ps slew margin
     - electrical
     - 17 pins over, worst ``load_slew12126/A`` 0.327 ns
   * - Region 80 um tall, scan-enable fanout 12
     - electrical; power, ir; clocks
     - slew passes (worst 0.259 ns); VSS 2.236%, VDD 2.388%; clocks fail: fabric port skew 45.2 ps against
       40 (20 registers, the force FIFO's read side early), clock slew 61.2 ps at TT against 60
   * - With the port registers balanced against their own mean
     - clocks
     - port skew 43.8 ps (119 registers over), clock slew 60.7 ps
   * - Balanced against the mean of all fabric registers, clock and scan-enable buffers in the regions
     - clocks, electrical, slack; power, ir
     - port skew passes (32.6 ps); clock slew 66.5 ps (80 pins); VSS 2.219%
   * - Leaf buffers moved to their registers (kept)
     - clocks, electrical, slack; power, ir, structure, placement, routing
     - all pass; VSS 1.974%, VDD 2.388%, clock slew 40.6 ps, port skew 25.1 ps

Causes and fixes
----------------

Scan-enable slew. The scan-enable tree is built at placement from groups of nearby flops, and the placement
repair that follows moves some of them. In the first try ``scan_enable_l0_270`` drove ten flops at
(275, 150) um and, through repair buffers, ``u_distributor.feed_valid[1]`` 90 um south and a slice's
``scan_en`` pin 110 um north. A slew margin in the test ports' repair moved the failures without removing
them. At a fanout of 12 each group spans less and the worst scan-enable slew fell to well under the limit.

Fabric port skew. Sign-off judges every fabric port register against the mean arrival over all fabric
registers, from which the port budgets also count, not against the mean of the port registers. The FIFO's
storage flops are many and late, so in the taller region the force FIFO's read registers came 45 ps before
that mean. After the tree the flow now gives each leaf whose port registers arrive more than half a delay step
early a BUFx12f in front of them (about 13 ps), in up to four rounds, aimed at the mean of all fabric registers.
The first version aimed at the port registers' own mean and made things worse.

Clock slew. The tree builder placed some leaf buffers on the region's edge: ``clkbuf_leaf_45_clock_top`` stood
at (248.2, 68.0) um and drove the FIFO's read registers 32 to 63 um north. The legalizer also keeps cells
outside a group out of its region. A leaf buffer more than 15 um from the centre of its sinks now moves there,
and clock and scan-enable buffers whose loads all lie in one region join its group. Binding every buffer of
the netlist and of repair in the same way overflowed global routing in the FIFO's region by 10 tracks (limit
8), so only the named buffers join.

Routed tile
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run of 1.1 (60 um)
     - Region 80 um, kept
   * - Static drop VSS, VDD (limit 2.6%)
     - 2.730% (fails), 2.388%
     - 1.974% (at ``u_slice_ne``), 2.388%
   * - Setup, hold (worst of modes and corners)
     - +19.2 ps, +7.1 ps
     - +39.2 ps, +4.4 ps
   * - Fabric port skew at SS (limit 40 ps)
     - passed
     - 23.9 ps
   * - Worst clock slew at TT (limit 60 ps)
     - passed
     - 40.6 ps
   * - Worst signal slew at SS (limit 320 ps)
     - passed
     - 309 ps
   * - Global-route overflow, router violations
     - 3, 0
     - 0, 0
   * - Power at the workload
     - 781.0 mW
     - 780.7 mW
   * - Cell area of the top, wire length
     - 10,277 um2, 1.129 m
     - 9,921 um2, 1.125 m

The kept layout's sign-off lines::

    PASS  clocks       19 of 19 items passed
            port_skew/func/SS/fabric_clk: 0.023929 ns (at most 0.04), u_force_fifo.rd_data[86]/CLK at 0.3411, mean 0.3171
    PASS  electrical   13 of 13 items passed
            slew/func/SS: 0 pins over; worst load_slew12024/A 0.309 ns (at most 0.32)
    drop/VSS: 1.9737 % (at most 2.6), 13.8 mV at u_slice_ne (404.41, 404.403)
    drop/VDD: 2.388 % (at most 2.6), 16.7 mV at u_slice_ne (404.404, 404.019)

These subsets ran on a build with seven threads. The checks not listed (function checks, DRC, LVS, the rest)
were not run on these layouts; the release run that follows judges them.
