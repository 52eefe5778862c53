Release 1.1: make signoff from a clean checkout
===============================================

We cloned 82034c2 into a folder beside the project's checkout, so that the ``lock`` check applies, and ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=14 CPUS=0-13 THREADS=8``. The target rebuilt both
levels from the RTL to GDS, wrote the hand-off views, ran ``signoff run --release`` in full on the slice and then
the tile (signoff 1.6d), and ran the project's own checks. Timing, power and IR figures rest on the SRAMs'
typical-only views, so they are estimates.

Verdicts::

    SIGNOFF PASS slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tile (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults

The tile failed on its static drop alone::

    FAIL  ir           3 of 4 items passed
            fail drop/VSS: 2.7299 % (at most 2.6), 19.1 mV at clkbuf_leaf_32_fabric_clk (274.86, 147.96)

The worst point is the northeast corner of the atom FIFO's region, where its 2,048 storage flops and their
fabric clock leaves now stand together. At 1.0 the FIFO was spread along the west channel and VSS read 1.97%.
VDD reads 2.388% (16.7 mV), as at 1.0. Release 1.1 is therefore not signed off, and no tag was set.

An earlier run of 1700513 stopped at the slice's ``record`` check alone, since the bench's new figure
``atom_beats_per_cycle`` was not yet in ``runs/signoff.csv``. It was stopped during the tile's run, the file was
renewed with ``--record`` (82034c2), and this run followed.

.. list-table:: Figures of the release run
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Setup, hold (worst of modes and corners)
     - +18.5 ps, +2.9 ps
     - +19.2 ps, +7.1 ps
   * - Static drop (limit 0.4% and 2.6%)
     - 0.314%
     - VSS 2.730% (fails), VDD 2.388%
   * - Power at the workload
     - 173.6 mW
     - 781.0 mW
   * - ``bench_cycles_per_atom``
     - 6.008 (no goal)
     - 6.000 (goal 6.0)
   * - Mutants caught (control)
     - 96.7% (90.0%)
     - 96.7% (85.0%)
   * - Lines, branches covered
     - 100%, 99.65%
     - 99.87%, 99.46%

The tile's mutant survivors are 17 (the lower clamp of ``take18``, 16 at 1.0), 96 (T0's chip enable, 95 at
1.0), 99 (``table_settle`` bit 2, 98 at 1.0) and a new one, 90: the reset of ``u_atom_port.done_seen`` stuck
off. The first three keep the reasons given at 1.0. For 90, ``done_seen`` only copies the force port's done
of the cycle before. The force FIFO's read side clears ``force_out_valid`` on the same reset edges as the port,
so done is low in every reset cycle but the first, whose value the frame gate, held in reset, ignores. The first
cycle after a reset therefore sees ``done_seen`` low with or without its reset.

Own checks in the same run (``make checks check-floorplan``), all passing::

    PASS  core_insertion_max_ps: 580.1 ps (at most 650.0)
    PASS  slice_pin_insertion_max_ps: 293.3 ps (at most 320.0)
    PASS  slice_insertion_max_ps: 280.2 ps (at most 300.0)
    PASS  slice_skew_ps: 4.0 ps (at most 120.0)
    PASS  slvt_share_tile_flat_pct: 13.43% (at most 35)
    PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
    PASS fourstate: no unknown control output in 1111 samples after reset
    PASS  flat_timing: no negative slack in func at ss and ff
    PASS  flat_timing: no negative slack in shift at ss and ff
    PASS  atom_port_at_pins: 285 atom port cells, the farthest 60.4 um from the atom pins (limit 65 um)
    PASS  atom_fifo_region: 0 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

Flat interface paths of the atom port (func, setup at SS and hold at FF, ps)::

    atom_in         setup  38.5  atom_in_valid -> u_atom_port.u_frame_gate.list_words[5]   hold  48.7
    atom_port_fifo  setup  84.5  u_atom_port.beat_data[169] -> u_atom_fifo.storage[4][169]  hold 121.5
    atom_fifo_room  setup 182.8  u_atom_fifo.wr_ready -> u_atom_port.in_ready               hold 217.0
    force_done      setup  52.0  force_out_ready -> u_atom_port.done_seen                   hold  99.7
    atom_in_ready   setup 180.2  u_atom_port.in_ready -> atom_in_ready                      hold  72.2

The hand-off views were written and read back without a failure: the tile's model over its wrapper at SS, TT
and FF (11 items each), and each stand-alone SDC of both levels, modes and corners read alone (3 items each).
The target took 98 min 38 s and exited with an error, since the tile's verdict was FAIL.

One attempt at the drop was made after the run: the FIFO's region 80 um tall instead of 60, reaching down to
5 um above the south ring station's. It routed with no overflow and no violation, but five scan-enable pins in
the region rose to 0.333 ns of slew (0.32 allowed), and it was not kept. Sign-off's power and ir checks on
that layout read VSS 2.324% (16.3 mV at (276.32, 147.96) um) and VDD 2.386%, both within 2.6%::

    drop/VSS: 2.3237 % (at most 2.6), 16.3 mV at rebuffer8817 (276.318, 147.96)
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst load_slew12198/A 0.333 ns (at most 0.32)

So spreading the FIFO answers the drop, and its scan-enable tree is what remains to fix in that layout.
