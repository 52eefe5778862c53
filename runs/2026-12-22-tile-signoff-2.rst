Second whole sign-off of the tile
=================================

We ran ``signoff run signoff/tile.toml --record`` (signoff 1.6d) in full on the tile routed at 4f9c9b4, with the
slice of 3a3ee92 (its views and GDS), in both modes at SS, TT and FF, on seven cores. Timing, power and IR
figures rest on the SRAMs' typical-only views, so they are estimates.

Verdict: **SIGNOFF FAIL**, 26 checks passed, 1 failed (ir), 2 open (slack and levels, each listed in
``signoff/pending``), 5 not applicable. The run took 70 minutes. The figures are recorded in ``runs/signoff.csv``:
setup +32.6 ps, hold -3.3 ps (the listed shift path), power 865.1 mW with the slices at their own run's power,
mutants 100% (control 85%), lines 99.9% and branches 99.3% covered, 0 DRC and router violations.

Report lines::

    OPEN  slack        47 of 48 items passed, 786 s
            fail hold/shift/FF: -0.003297 ns (at least 0), scan_in[34] to u_ring_south.out_data[416]$_DFF_P_/SI;
                 1 of 27998 endpoints miss [open: listed]
    FAIL  ir           3 of 4 items passed, 2378 s
            fail drop/VSS: 2.5689 % (at most 2.5), 18 mV at u_slice_nw (116.37, 423.903)
    OPEN  levels       0 of 1 items passed, 0 s
            fail force_slice: build/signoff/slice/report.json says FAIL [open: listed]

.. list-table:: Checks against the first whole run (be73012)
   :header-rows: 1

   * - Check
     - be73012
     - 4f9c9b4
   * - gatesim
     - fail (drain assertion on a random start)
     - pass, 16 of 16
   * - structure, crossings
     - fail (unlisted bits and crossings)
     - pass, 7 of 7 and 13 of 13
   * - electrical
     - fail: 18 inputs with no port buffer
     - pass, 13 of 13
   * - slack
     - shift hold -26.2 ps (SS), -25.3 ps (FF), 2 endpoints
     - shift hold -3.3 ps (FF), 1 endpoint; func passes at every corner
   * - ir
     - VDD 5.75%, VSS 6.11%
     - VDD passes, VSS 2.569%
   * - power, clocks, coverage, mutants, bench, equiv, lvs, routing, grid
     - pass
     - pass

Diagnosis
---------

- Slack: the tile repairs the scan inputs' hold under the shift constraints at its clock-tree stage, with 30 ps
  in hand, and keeps the cells. One path from ``scan_in[34]`` into the south ring station's first chain flop
  still ends 3.3 ps short at FF after routing; the repair sees it with placement wires only. Repairing the
  shift mode again on the routed tile, as an ECO stage, is the next step. It stands in ``signoff/pending``.
- IR: ``runs/2026-12-22-tile-grid.rst`` gives the three grids and the next steps. It stands in
  ``signoff/pending``.
- Levels: the slice's run at 3a3ee92 failed its electrical check; e46f7b4 mends it
  (``runs/2026-12-22-slice-scan-enable.rst``) but has had no whole run, nor has the tile on its views.
- The PLL rail, read by ``make check-pll-rail`` from this run's ir folder: VDDPLL 0.227%, VSSPLL 0.076%,
  against 2%.

After the run
-------------

With 45 ps in hand instead of 30 (1a147b2), the tile rebuilt over the slice of e46f7b4 reads, in ``signoff run
signoff/tile.toml --only slack,electrical``::

    OPEN  slack        47 of 48 items passed, 172 s
            fail hold/shift/FF: -0.000444 ns (at least 0), scan_in[32] to u_frame_control.compute_counter[18]$_SDFFE_PP0P_/SI;
                 1 of 27998 endpoints miss
    PASS  electrical   13 of 13 items passed, 171 s

The clock-tree stage's estimate of these short input paths is up to 45 ps kinder than the routed tile at FF, so a
margin there does not settle them; a shift-mode hold repair on the routed tile, as a scripted ECO stage, is the
next step.
