Fourth whole sign-off of the slice
==================================

We ran ``signoff run signoff/slice.toml --record -j 10`` (signoff 1.6d) in full on a clean checkout of d186e08,
on the slice as the flow of e46f7b4 routes it (the slice's scripts have not changed since, and the clock-tree
stage's procedure of b7bfa97 rebuilds it byte for byte). Both modes were timed at SS, TT and FF. The run took 35
minutes. Timing, power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

Verdict: **SIGNOFF PASS**, 27 checks passed, 7 not applicable (frozen, antenna, rebuilt, levels, goals, faults,
record). The figures are recorded in ``runs/signoff.csv``.

Report lines::

    PASS  electrical   13 of 13 items passed, 449 s
    PASS  slack        36 of 36 items passed, 455 s
    PASS  clocks       10 of 10 items passed, 1322 s
    PASS  mutants      2 of 2 items passed, 1937 s
    PASS  ir           2 of 2 items passed, 2094 s
    SIGNOFF PASS slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 3a3ee92 (third run)
     - e46f7b4 (this run)
   * - Electrical (slew, capacitance, fanout)
     - 11 of 13, 10 scan-enable pins up to 349 ps against 320
     - 13 of 13
   * - Setup slack (worst of modes and corners)
     - +15.4 ps
     - +19.8 ps
   * - Hold slack (worst, FF)
     - +5.4 ps
     - +9.3 ps
   * - Static drop (``ir_drop_pct``), limit 0.5%
     - 0.361%
     - 0.314% (2.20 mV)
   * - Register clock pin slew at TT, limit 60 ps
     - 49.1 ps
     - 48.1 ps
   * - Power (``power_mw``)
     - 195.7 mW
     - 196.9 mW
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (90.0%)
   * - Lines, branches covered
     - 100%, 99.7%
     - 100%, 99.7%

The electrical check passes since the scan-enable nets of the clock-gate copies are repaired with their constant
lifted at the clock-tree stage (``runs/2026-12-22-slice-scan-enable.rst``). The surviving mutants are the same
three (28, 104 and 105), whose reasons stand in the README.

The tile's levels check matches the slice's GDS by content. The GDS then carried the time it was written, so a
rebuilt slice was no longer the one judged. From c3f589c the GDS is written without timestamps, and we ran the
same command again on a checkout of c3f589c (35 minutes, eight cores): SIGNOFF PASS, 27 checks passed, with
the same figures. That run is the one the tile reads, and its figures are those in ``runs/signoff.csv``.
