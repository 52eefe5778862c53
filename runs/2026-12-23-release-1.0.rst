Release 1.0: make signoff from a clean checkout
===============================================

We cloned 7acdf42 into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=11
CPUS=0-7,11-13 THREADS=8``. The target rebuilt both levels from the RTL to GDS, wrote the hand-off views, ran
``signoff run --release`` in full on the slice and then the tile (signoff 1.6d), and ran the project's own checks
and the read-back of the hand-off views. It took 81 minutes and exited 0. The rebuilt GDS of both levels is
byte for byte the one that the one-lane sign-off records judged. Timing, power and IR figures rest on the SRAMs'
typical-only views, so they are estimates.

Verdicts::

    SIGNOFF PASS slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile: 30 passed; not applicable: lock, frozen, antenna, faults

``lock`` was not applicable because the clone stood outside the project's folder, where the locked limits are
not found. In the project's own checkout ``signoff lock`` gives LOCK PASS on the same limits files. Both
``record`` checks passed, so every main figure lies within 2% of ``runs/signoff.csv``.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Setup, hold (worst of modes and corners)
     - +18.5 ps, +2.9 ps
     - +51.3 ps, +5.7 ps
   * - Static drop (limit 0.4% and 2.6%)
     - 0.314%
     - 2.388%
   * - Power at the workload
     - 173.6 mW
     - 777.9 mW
   * - ``bench_cycles_per_atom``
     - 6.008 (no goal)
     - 6.000 (goal 6.0)
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (80.0%)
   * - Lines, branches covered
     - 100%, 99.7%
     - 99.9%, 99.5%

Own checks in the same run (``make checks check-floorplan handoff-check``), all passing::

    PASS  core_insertion_max_ps: 568.3 ps (at most 650.0)
    PASS  slice_pin_insertion_max_ps: 284.2 ps (at most 320.0)
    PASS  slice_insertion_max_ps: 280.2 ps (at most 300.0)
    PASS  slice_skew_ps: 2.8 ps (at most 120.0)
    PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
    PASS  utilization: 62.95% of the core (206 x 214 um), target 63% within 2 points
    PASS  lanes: 1 triplet lanes in the placed slice (0), the signed-off configuration has 1
    PASS  aspect: 513.22 x 516.24 um, 0.6% from square (limit 10%)
    PASS  channel u_slice_sw u_slice_nw: 11.93 um (limit 12)
    PASS  pll_keepout_cells: no cells within 8.0 um of the PLL
    PASS scan_shift: 36 chains carry the pattern through all 89896 scan flops
    PASS fourstate: no unknown control output in 1111 samples after reset
    flat_timing: func ss worst setup slack 16.9 ps, worst hold slack 25.2 ps
    flat_timing: func ff worst setup slack 138.4 ps, worst hold slack 7.0 ps
    PASS  slack: worst port paths at SS: setup 53.5 ps, hold 43.5 ps
    PASS  slack: worst port paths at FF: setup 190.6 ps, hold 16.3 ps

Every figure equals the README's, which come from the separate runs of 06baa46, 6b1341f and 8ec5bbe, but for
power (173.6 against 173.5 mW a slice and 777.9 against 777.3 mW the tile) and the tile's drop (2.388 against
2.386%). The workload frames of 98301c6 changed the power window since the slice's own run.

The hand-off views of this run stand in the clone's ``build/handoff/`` (684 MB) and were read back at SS, TT and
FF without a failure. Still open at the release: the atom FIFO's placement (``signoff/pending``) and five
surviving tile mutants (16, 91, 95, 98, 108), which passed the mutant check's bars but have neither a better
test nor a written reason yet.
