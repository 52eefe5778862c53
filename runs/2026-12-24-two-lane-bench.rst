Bench at two lanes, and a throughput figure free of the tick's phase
=====================================================================

With the lane count in a package file (``runs/2026-12-24-lane-count-package.rst``), the bench reads ``LANES``
from the same package, and the two-lane design files run it through the configurations ``slice_two_lane`` and
``tile_two_lane`` (``signoff run ... --only design,bench``, each with its own ``--out``). Only the design and
bench checks were run at two lanes: the derivative has no layout and no locked limits yet.

First two-lane runs
-------------------

On the bench of 05bed22, whose figure was a single slope between workload_256 and workload_512, every run
passed at both levels, and the figure straddled the goal of 3.0:

.. list-table::
   :header-rows: 1

   * - Configuration
     - design
     - bench
     - COMPUTE_CYCLES (256, 512, 512 again)
     - ``cycles_per_atom``
     - ``frame_cycles_per_atom``
   * - tile_two_lane
     - 14 of 14
     - 14 of 14
     - 925, 1691, 1694
     - 2.992
     - 7.262
   * - slice_two_lane
     - 14 of 14
     - 12 of 12
     - 925, 1694, 1694
     - 3.004
     - 7.268
   * - tile (one lane, for comparison)
     - 14 of 14
     - 14 of 14
     - 1700, 3236, 3238
     - 6.000
     - 10.279

The slice-level run read 3.004, over a goal of exactly 3.0, on a design that sustains one atom every 3.000
cycles (design review, finding 32).

Cause
-----

Each slice starts its first block on a boundary of its free-running four-cycle ``tick``, which counts from
the core reset, so a frame waits 0 to 3 cycles for it after its first feed record. The bench now holds each
frame's last beat with the fabric clock stopped and starts the clock again at a point locked to the reference
clock, plus a shift of k core periods. The compute phase starts once the whole frame is in, so the first feed
record moves by exactly k core cycles; FRAME_CYCLES less COMPUTE_CYCLES grew by one a shift in every send.
COMPUTE_CYCLES of the tile at each shift (the pattern repeats every four shifts over the whole atom period,
24 shifts at one lane and 12 at two):

.. list-table::
   :header-rows: 1

   * - k mod 4
     - one lane: 256, 512
     - slope
     - two lanes: 256, 512
     - slope
   * - 0
     - 1701, 3236
     - 5.9961
     - 926, 1693
     - 2.9961
   * - 1
     - 1700, 3239
     - 6.0117
     - 925, 1692
     - 2.9961
   * - 2
     - 1703, 3238
     - 5.9961
     - 924, 1691
     - 2.9961
   * - 3
     - 1702, 3237
     - 5.9961
     - 923, 1694
     - 3.0117

At the same shift the two frames' first records still fall one cycle apart in the tick, since their loads
differ in length, so sending both frames at the same phase leaves a spread of 0.26%.

Fix
---

The workload run sends each pair at shifts 0 to 3 and takes the mean of the four slopes. Each frame then meets
every phase of the tick once, and the mean is 1536/256 = 6.000 at one lane and 768/256 = 3.000 at two, whatever
the tick's phase at the first shift. ``frame_cycles_per_atom`` now comes from the last of the five large frames
sent back to back, since an aligned send's FRAME_CYCLES includes the stopped clock. The workload run takes
about 4 s more.

``+test=phase`` sends the pair at every shift over a whole atom period and fails unless every shift's figure
(the mean over it and the next three, cyclically) lies within 0.1% of the others. It runs outside sign-off's
bench budget, as ``make bench-phase`` at both lane counts:

- one lane: 6.0000 to 6.0000 over 24 shifts, BENCH PASS, 32 s;
- two lanes: 3.0000 to 3.0000 over 12 shifts, BENCH PASS, 16 s;
- ``make bench-phase-bad`` (``tests/cases/checks_bad/bench_phase/one_shift.patch``, the figure from one
  shift): ``cycles_per_atom from 5.9961 to 6.0117 over 24 shifts, more than 0.1% apart``.

After the fix
-------------

On the bench of 5d4bc8e (the RTL unchanged since 05bed22), each configuration run once with its own ``--out``:

.. list-table::
   :header-rows: 1

   * - Configuration
     - design
     - bench
     - COMPUTE_CYCLES at shifts 0 to 3 (256; 512)
     - ``cycles_per_atom``
     - ``frame_cycles_per_atom``
   * - tile_two_lane
     - 14 of 14
     - 14 of 14
     - 926, 925, 924, 923; 1693, 1692, 1691, 1694
     - 3.000
     - 7.268
   * - slice_two_lane
     - 14 of 14
     - 12 of 12
     - 926, 925, 924, 923; 1693, 1692, 1691, 1694
     - 3.000
     - 7.268
   * - tile (one lane)
     - 14 of 14
     - 14 of 14
     -
     - 6.000
     - 10.283
   * - slice (one lane, whole sign-off run)
     - 14 of 14
     - 12 of 12
     -
     - 6.000 (6.008 at 1.1)
     - 10.283

The one-lane tile's run also took mutants and coverage as before (96.7% and 85%, survivors 17, 90, 96 and 99;
lines 99.87%, branches 99.46%), and the slice's whole sign-off run gave SIGNOFF PASS (28 checks passed, six not applicable). The bench's figures
moved, so ``runs/signoff.csv`` was renewed with ``--record`` for both levels' bench figures and the power.

Not run: gate-level simulation, mutants and coverage at two lanes, and any layout of the derivative. No
two-lane failure was seen, so there is no finding for the derivative from these runs.
