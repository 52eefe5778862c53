First whole sign-off of the slice
=================================

We ran ``make signoff`` at be73012 (RTL as at 87d0282). It rebuilt both levels from synthesis to GDS and ran
``signoff run signoff/slice.toml`` (signoff 1.6d) in full, in both modes (``func``, ``shift``) at SS, TT and FF,
on the routed slice. The run took 67 minutes on eight cores. Timing, power and IR figures rest on the SRAMs'
typical-only views, so they are estimates.

Verdict: **SIGNOFF FAIL**, 24 checks passed, 4 failed (structure, ir, mutants, record), 6 not applicable
(frozen, antenna, rebuilt, levels, goals, faults).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, placement, grid, lvs, macros, routing, drc
     - pass (the kit has no LVS deck, so LVS traced the metal to the cells' pins)
   * - bench (10), gatesim (14), coverage (3), equiv (6), rtl (6), crossings (3)
     - pass
   * - slack (36 items, both modes, three corners), corners, parasitics, clocks, sdc, constrained, exceptions, electrical, power
     - pass; setup +25.3 ps and hold +6.0 ps at the worst corner
   * - structure
     - fail: 44 unread inputs, ``feed_data[100]`` and 43 more
   * - ir
     - fail: VDD 1.256% (8.79 mV at ``clkbuf_3_0_0_core_clk``), VSS 1.138% (7.96 mV), against 0.5%
   * - mutants
     - the draw passes; the item that failed is the stale ``slice:mutants`` row of the pending list
   * - record
     - error: ``runs/signoff.csv`` has no row for the slice

Report lines::

    FAIL  structure    5 of 6 items passed, 128 s
            fail unread_input: 44 unread inputs not listed under [[allow]] what = "unread_input": feed_data[100], ...
    FAIL  ir           0 of 2 items passed, 3704 s
            fail drop/VDD: 1.256 % (at most 0.5), 8.79 mV at clkbuf_3_0_0_core_clk (50.382, 121.77)
            fail drop/VSS: 1.1376 % (at most 0.5), 7.96 mV at clkbuf_3_3_0_core_clk (165.78, 160.92)
    FAIL  mutants      2 of 3 items passed, 3992 s
            fail pending/*: nothing fails under the pending row slice:mutants: remove the row
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for slice: run once with --record, and commit it

Diagnosis and what followed
---------------------------

- Structure: bits [125:83] of the feed record hold no field in any record kind ("Arithmetic and number formats",
  section Records and beats), so the slice never reads them. They are now listed under ``[[allow]]`` with that
  reason (63441f8). The netlist leaves 43 of the bits unconnected. The report counts 44, and the 44th bit was not
  seen in the truncated report, so ``--only structure`` on the listed configuration decides it.
- IR drop: the slice's grid feeds the core from M6 pins alone, and the worst drop sits at the first clock buffer
  levels, which switch every cycle. The drop is 2.5 times the 0.5% limit. A denser lower grid (M2/M3 straps at
  a smaller pitch) is the next attempt; it changes the floorplan and the routing resources, so it was not tried
  in this session.
- Mutants: 11 is now set aside by the ``[[inserted]]`` declaration of scan_en, and the redrawn mutant is caught,
  so the draw passes; the ``slice:mutants`` row is removed. The survivors 0, 24, 26, 28, 104 and 105 still
  survive, and the saturation test (9bcf39f, 7f57baf) was added after this run to catch 0 and 24. It has not
  yet been run against the mutants.
- Record: the figures are recorded once the other misses close, since each fix moves them.

Not run in this session: a second whole run after the fixes.
