Release 1.1: make signoff from a clean checkout, second run
============================================================

After the first release run failed the tile's static drop alone (``runs/2026-12-23-release-1.1.rst``), the atom
FIFO's region was made 80 um tall and the clock and scan-enable trees were fixed for it
(``runs/2026-12-24-atom-fifo-drop.rst``). We cloned 17adb2e into a folder beside the project's checkout, so that
the ``lock`` check applies, and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14 CPUS=0-13
THREADS=8``. The target rebuilt both levels from the RTL to GDS, wrote the hand-off views, ran ``signoff run
--release`` in full on the slice and then the tile (signoff 1.6d), and ran the project's own checks. Timing,
power and IR figures rest on the SRAMs' typical-only views, so they are estimates.

Verdicts::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tile: 31 passed; not applicable: frozen, antenna, faults

The tile's drop::

    drop/VDD: 2.388 % (at most 2.6), 16.7 mV at u_slice_ne (404.404, 404.019)
    drop/VSS: 1.9737 % (at most 2.6), 13.8 mV at u_slice_ne (404.41, 404.403)

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Setup, hold (worst of modes and corners)
     - +18.5 ps, +2.9 ps
     - +39.2 ps, +4.4 ps
   * - Static drop (limits 0.4% and 2.6%)
     - 0.314%
     - VSS 1.974%, VDD 2.388% (first run: VSS 2.730%)
   * - Fabric port skew, worst clock slew
     - 23.0 ps, 39.2 ps
     - 25.1 ps, 40.6 ps
   * - Power at the workload
     - 173.6 mW
     - 780.7 mW
   * - ``bench_cycles_per_atom``
     - 6.008 (no goal)
     - 6.000 (goal 6.0)
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (85.0%)
   * - Lines, branches covered
     - 100%, 99.65%
     - 99.87%, 99.46%

The tile's mutant survivors are those of the first run, with the same reasons: 17, 96 and 99 (1.0's 16, 95
and 98) and 90, the reset of ``u_atom_port.done_seen``. The ``record`` check compared 20 figures with
``runs/signoff.csv`` and passed.

Own checks in the same run (``make checks check-floorplan``), all passing::

    PASS  core_insertion_max_ps: 577.7 ps (at most 650.0)
    PASS  slice_pin_insertion_max_ps: 286.1 ps (at most 320.0)
    PASS  slice_insertion_max_ps: 280.2 ps (at most 300.0)
    PASS  slice_skew_ps: 1.7 ps (at most 120.0)
    PASS  slvt_share_tile_flat_pct: 12.75% (at most 35)
    PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
    PASS  fourstate: no unknown control output in 1111 samples after reset
    PASS  scan_shift: 40 chains carry the pattern through all 90155 scan flops
    PASS  flat_timing: no negative slack in func at ss and ff
    PASS  flat_timing: no negative slack in shift at ss and ff
    PASS  atom_port_at_pins: 285 atom port cells, the farthest 60.4 um from the atom pins (limit 65 um)
    PASS  atom_fifo_region: 0 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

Flat interface paths of the atom port (func, setup at SS and hold at FF, ps)::

    atom_in         setup  29.5  atom_in_valid -> u_atom_port.in_ready                          hold  49.2
    atom_port_fifo  setup 141.8  u_atom_port.beat_data[192] -> u_atom_fifo.storage[3][192]  hold  86.9
    atom_fifo_room  setup  85.6  u_atom_fifo.wr_ready -> u_atom_port.in_ready               hold 262.9
    force_done      setup 101.6  force_out_ready -> u_atom_port.done_seen                   hold  48.1
    atom_in_ready   setup 175.7  u_atom_port.in_ready -> atom_in_ready                      hold  68.5

The hand-off views were written and read back without a failure: the tile's model over its wrapper at SS, TT
and FF (11 items each), and each stand-alone SDC of both levels, modes and corners read alone (3 items each).
The target took 111 min 1 s and exited with 0. The release is tagged ``v1.1`` at 17adb2e.
