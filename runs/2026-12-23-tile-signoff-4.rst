Sign-off of the one-lane tile
=============================

We ran ``signoff run signoff/tile.toml -j 13 --record`` (signoff 1.6d) in full on a clean checkout of 6b1341f,
on the one-lane tile as the flow of 767bf94 routes it (``runs/2026-12-23-one-lane-build.rst``; no tile input has
changed since) and with the one-lane slice of ``runs/2026-12-23-slice-signoff-5.rst`` as its hardened block. The
workload frames were those of 98301c6, which share their first and last atoms. Both modes were timed at SS, TT
and FF. The run took about 40 minutes on thirteen cores. Timing, power and IR figures rest on the SRAMs'
typical-only views, so they are estimates.

Verdict: **SIGNOFF FAIL** on ``ir`` alone, 29 checks passed. Every net's drop passed, and the check failed only
because ``signoff/pending`` still listed the two-lane drop miss:

.. code-block:: text

   FAIL  ir           4 of 5 items passed, 1508 s
           fail pending/*: nothing fails under the pending row tile:ir: remove the row
   PASS  mutants      2 of 2 items passed, 1789 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF FAIL tile (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, faults, record

The row is removed, so the same layout now has nothing failing. The release run of both
levels repeats this check.

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - two lanes, 10abafe
     - one lane, 6b1341f
   * - Die
     - 541.30 x 542.16 um
     - 513.22 x 516.24 um (264,943 um2)
   * - Setup slack (worst of modes and corners)
     - +60.5 ps
     - +51.3 ps
   * - Hold slack (worst, FF)
     - +8.4 ps
     - +5.7 ps
   * - Static drop VDD, VSS (limit 2.5% then 2.6%)
     - 2.574% (18.0 mV), 2.385%
     - 2.386% (16.7 mV), 1.97% (13.8 mV)
   * - Static drop VDDPLL, VSSPLL
     - 0.227%, 0.076%
     - 0.23%, 0.08%
   * - Power (``power_mw``), slices at their own runs' power
     - 869.9 mW
     - 777.3 mW (each slice 173.5 mW)
   * - ``bench_cycles_per_atom`` (goal 6.0), whole frame
     - 3.0, 7.264
     - 6.000, 10.281
   * - Cells of all levels (synthesized top)
     -
     - 338,020 (45,070)
   * - Mutants caught (control)
     - 100% (85%)
     - 96.7% (80.0%)
   * - Lines, branches covered
     - 99.9%, 99.3%
     - 99.9%, 99.5%

The levels' drops add to 2.70% of each core rail (0.314% in the slice and 2.386% in the tile), against the
specification's 3%. The tile keeps 0.21 points of its 2.6% share in hand and the slice 0.09 points of its 0.4%.
The split was set from two-lane figures. At one lane the slice draws 12% less on an area 11.8% smaller, and the
tile's drop fell by 0.19 points with the smaller grid.

The mutant check passed, but five tile mutants survived: 16 (a saturation compare in the pair unit), 91 (a
register-set load enable), 95 (a table SRAM's enable), 98 (bit 2 of the distributor's table-settle counter) and
108 (a broadcast sent while a record is ready). Each needs a better test or a reason; the README lists them.
