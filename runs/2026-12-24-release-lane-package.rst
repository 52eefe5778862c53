One lane again: make signoff from a clean clone of 7fc53d4
============================================================

The lane count moved from a parameter into the package ``lane_count_pkg`` (05bed22, design review, finding 31),
and the bench gained the phase-free throughput figure, the ready monitor's two ends and the ``phase`` test
(5d4bc8e, f3e8868). The one-lane design's logic, layout scripts and limits did not change, so the one-lane tile
was signed off again on these files. We cloned 7fc53d4 into a folder beside the project's checkout, so that the
``lock`` check applies, and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14 CPUS=0-13 THREADS=8``.
The target rebuilt both levels from the RTL to GDS, wrote the hand-off views, ran ``signoff run --release`` in
full on the slice and then the tile (signoff 1.6d), and ran the project's own checks. Timing, power and IR
figures rest on the SRAMs' typical-only views, so they are estimates.

Verdicts::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, faults

The rebuilt layout is that of release 1.1 (17adb2e): the routed DEFs of both levels and every file of the
hand-off (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, port budgets) have the same SHA-256 as in the
release run of 1.1 (``runs/2026-12-24-release-1.1.rst``), compared file by file with its ``MANIFEST.sha256``.
Only the hand-off's README differs, in the line that names the commit. Timing, drop and clock figures are
therefore those of 1.1 to the last digit; the figures that the bench and the power analysis give moved with the
bench's new workload run, which sends each frame pair at four phases.

.. list-table:: Figures of the run (1.1's release run in brackets where they differ)
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Setup, hold (worst of modes and corners)
     - +18.5 ps, +2.9 ps
     - +39.2 ps, +4.4 ps
   * - Static drop (limits 0.4% and 2.6%)
     - 0.314%
     - VSS 1.970%, VDD 2.383% (1.974%, 2.388%)
   * - Fabric port skew, worst clock slew
     - 23.0 ps, 39.2 ps
     - 25.1 ps, 40.6 ps
   * - Power at the workload
     - 173.3 mW (173.6)
     - 778.3 mW (780.7)
   * - ``bench_cycles_per_atom``
     - 6.000 (6.008), no goal
     - 6.000, goal 6.0
   * - ``bench_frame_cycles_per_atom``
     - 10.283
     - 10.283
   * - Workload window (start, end)
     - 177,742 ns, 223,042 ns
     - 177,813 ns, 222,893 ns
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (85.0%)
   * - Lines, branches covered
     - 100%, 99.65%
     - 99.87%, 99.46%

The drop and power moved because the workload window is another stretch of simulation: the bench now sends
the workload pair at four shifts, and power reads the window that the workload's frames span. The ``record``
check compared 17 figures at the slice and 18 at the tile with ``runs/signoff.csv`` (renewed with ``--record``
at 7fc53d4) and passed at both.

Mutant survivors: at the slice 27 (the clear counter's bit 2 inverted), 105 (the CUTOFF register's load
condition stuck at 1) and 106 (a bank write enabled while its write stage is idle); at the tile 17, 90, 96 and
99, the survivors of 1.1's release run under the same numbers. Their reasons stand in the README.

Own checks in the same run (``make checks check-floorplan``), all passing, with the same figures as 1.1::

    PASS  core_insertion_max_ps: 577.7 ps (at most 650.0)
    PASS  slice_pin_insertion_max_ps: 286.1 ps (at most 320.0)
    PASS  slice_insertion_max_ps: 280.2 ps (at most 300.0)
    PASS  slice_skew_ps: 1.7 ps (at most 120.0)
    PASS  slvt_share_tile_flat_pct: 12.75% (at most 35)
    PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
    PASS fourstate: no unknown control output in 1111 samples after reset
    PASS scan_shift: 40 chains carry the pattern through all 90155 scan flops
    PASS  flat_timing: no negative slack in func at ss and ff
    PASS  flat_timing: no negative slack in shift at ss and ff
    PASS  atom_port_at_pins: 285 atom port cells, the farthest 60.4 um from the atom pins (limit 65 um)
    PASS  atom_fifo_region: 0 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

The flat interface paths of the atom port are those of 1.1 (setup at SS 29.5 ps at ``atom_in_valid``, hold at
FF 48.1 ps at ``force_out_ready``). The hand-off views were written and read back without a failure: the tile's
model over its wrapper at SS, TT and FF, and each stand-alone SDC of both levels, modes and corners read alone.
The target took 105 min 57 s and exited with 0.
