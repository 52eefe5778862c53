Repairs at the ports: five defects of the frozen RTL and one new layout
=======================================================================

Five defects were found at the tile's ports on the RTL frozen at 3a75b19 (design review, findings 35 to 39).
For each we first added a test that sees the case and ran it on the RTL as it stood, where it failed, then
mended the cause and ran it again. Both levels were then synthesized, laid out and signed off once more.
Timing, power, IR and clock figures rest on the SRAMs' typical-only views and are estimates.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - no.
     - test
     - on the frozen RTL
     - repaired
   * - 35
     - ``tile_ports_tb:apb_reset``
     - TABLE_SELECT reads 0x22A after a 2 ns pulse at S+1, S+2 and S+3; every slice takes T0 entry 0 = {0x1234, 0}; 15 errors, the 12 ns pulses pass
     - pass
   * - 36
     - ``tile_ports_tb:lock_loss``
     - the port takes 8 of 16 beats for lock losses 6.2 to 6.9 ns after the fabric reset with a relock at 100 or 200 MHz; 20 errors
     - pass
   * - 37
     - ``model/check_gradient.py``, short bond
     - error 0.610 eV/A, 162 times the bound
     - 0.499 of the bound
   * - 38
     - ``force_slice_tb +drain_rate=1``
     - 403 partials in 604 cycles (1.500 each, limit 1.120), at both lane counts
     - 1.000 each
   * - 38
     - ``tile_ports_tb:drain_rate``
     - 73 fabric cycles without a beat in a 1,024-atom drain (1.071 fabric cycles a beat)
     - 0
   * - 39
     - ``tile_ports_tb:empty_frame``
     - COMPUTE_CYCLES 109 after a frame without owned atoms (FRAME_CYCLES 79)
     - 5

The top-level tests run on the real top with stand-in slices, and the drain test at the top was seen to fail
on the repaired slices with the frozen reduction and force FIFO. The slice test and the gradient check see the
real slice and the model.

- Finding 35. The APB slave cleared its request on the first APB edge after the pin fell, up to 10 ns later,
  while the core half of the handshake, caught from the raw pin, left reset about four core cycles after the
  pin rose and took the old request again. The core half now catches the slave's own synchronized reset, and
  the APB side catches the core's held reset in place of the raw one, which also drops the core-running flag
  that stayed stale while the core clock stood still. Both were the only handshakes whose halves took one
  reset through two different synchronizers.
- Finding 36. A write half that saw its peer's reset in mid-handshake only held itself shut, and after a slow
  relock it counted the acknowledge that the stopped read half had raised before its reset. It now starts its
  handshake again and raises its request only once the acknowledge is low. The force FIFO had the same fault
  with ``fabric_clk`` stopped just after its read half's acknowledge (0 of 24 force beats in a scratch run), and
  is mended by the same module.
- Finding 37. Most of the reported 0.61 eV/A is the grid point s = 4 A^2 of the 2.00 A bond, where the model
  takes the upper segment's slope and the central difference the mean of both; kappa's saturation at 8 eV
  added about 0.08 eV/A. kappa, kc, kg, alpha and beta now have 25 bits F14 and au 24, the wide operand on the
  DSP's A port, and the bound gains the slope change at the grid points of s, G, P and Q. The 18-bit kappa had
  saturated 87 times in workload_256, 176 times in workload_512 and 103 times in dense, whose expected forces
  changed. The range check finds no saturation on 3,675 worst-case centers, and fails with ``--narrow-kappa``.
- Finding 38. Besides the bank collision (atom n's clear and atom n+2's read in one group), the slice's output
  credit left out the record popped in the same cycle. The reduction held five records of a slice against a
  six-cycle grant loop, and the force FIFO's eight entries did not cover its pointer round trip (about 8.4
  fabric cycles) with the reserve of two. Each alone kept the rate below one beat per fabric cycle.
- Finding 39. The distributor raised the first-record strobe for a neighbor or center record only, never for
  the frame-end broadcast.

Gradient check on the repaired model:

======================  ============  ==========  ===========
case                    worst error   largest     error/bound
                        eV/A          force eV/A
======================  ============  ==========  ===========
diamond fragment        2.0e-3        5.71        0.080
short bond, low zeta    0.610         3.40        0.499
near a G grid point     0.163         2.89        0.636
near a Q grid point     0.040         2.92        0.602
======================  ============  ==========  ===========

Synthesis
---------

==========================  ===================  ====================
level                       frozen RTL           repaired RTL
==========================  ===================  ====================
slice cells, area           73,583, 25,412 um2   77,683, 25,900 um2
top cells, registers        45,760, 13,781       51,766, 15,626
top area                    20,690 um2           21,614 um2
==========================  ===================  ====================

The slice grows by the drain's held halves (two groups of 144 flops) and the wider force terms; the top by
the force FIFO's eight more entries and the reduction's fifth buffer entry of each slice.

Slice
-----

The one-lane die keeps its locked 210.06 x 218.16 um. The floorplan stage reads 12,140 um2 of cells with
1,423 um2 of scan flops and expects 64.17%; the placed slice reads 64.04%, inside the floorplan check's 63%
plus or minus 2. It routed with no violation at the first pass.

Sign-off's drop check on that layout failed (``--only slack,electrical,power,ir``)::

    fail drop/VDD: 0.44657 % (at most 0.4), 3.13 mV at clkbuf_leaf_26_core_clk (117.774, 87.75)
    fail drop/VSS: 0.43943 % (at most 0.4), 3.08 mV at clkbuf_leaf_26_core_clk (117.774, 88.02)

A map of the drop in 20 um squares read 0.3 to 2.2 mV everywhere but at two BUFx16f leaf buffers that ended
a row beside an SRAM (3.1 and 2.9 mV), where the SRAM's pins crowd out the rail-to-strap stacks and the buffer
is fed along its rails. Clock buffers within 2.7 um (two M5 strap pitches) of a macro in their row now move
clear of it after the tree is built (15 moved). With the first run's per-cell powers, a scratch run of the
same drop analysis on the new layout read 0.353% on VDD and 0.314% on VSS; sign-off's slack then read +9.0 ps
setup and +10.1 ps hold.

Tile
----

The force FIFO's 16 entries needed a floorplan of their own. Each try was judged at placement and global route
(the flow's figures, limit 8 tracks of overflow):

=======================================================  ==========  ========  ====================================
force FIFO                                               placement   overflow  where
=======================================================  ==========  ========  ====================================
no region (as 1.1)                                       -349.8 ps   615       force_out_ready to rd_data; spine
                                                                               centre above the atom FIFO
region at the spine's east edge on the channel           +44.6 ps    1,504     east channel's mouth: the east
                                                                               slices' feed and partial wiring
region in the middle column, centred on the channels     +42.8 ps    68        distributor registers in the east
                                                                               channel's mouth
the same, 160 um tall                                    +39.7 ps    245
centred, east mouth kept free for 24 um                  +6.0 ps     17        west channel's mouth
centred, east mouth kept free for 48 um                  +11.1 ps    16        west channel's mouth; routed with
                                                                               the limit lifted: 0 violations
from 20 um south of the centre line, east mouth 24 um    +0.9 ps     3         kept
=======================================================  ==========  ========  ====================================

The kept floorplan routed with 3 tracks of overflow and no violation on the first slice, and with 8 and no
violation on the slice with the clock buffers moved. Sign-off's drop, slack and electrical checks on the first
routed tile passed: VDD 1.341% and VSS 1.364% against 2.6%, setup +30.7 ps, hold +5.0 ps.

Sign-off
--------

We cloned 3b8c1da beside the project's checkout, so that the ``lock`` check applies, and ran
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_THREADS=14 CPUS=0-13 THREADS=8``. The target rebuilt both levels
from the RTL to GDS and the hand-off views, ran ``signoff run`` in full on the slice and then the tile
(signoff 1.6d), and ran the project's own checks and the hand-off read-back. It took 121 min 49 s and exited
with 0. The routed DEFs were byte for byte those of the checkout's own build (slice f79563d7..., tile
e3349f90...). ``--record`` renewed ``runs/signoff.csv``, so the ``record`` check did not apply::

    SIGNOFF PASS slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tile: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table:: Figures of the run (release 1.1's layout, run of 7fc53d4, in brackets)
   :header-rows: 1

   * - Figure
     - Slice
     - Tile
   * - Setup, hold (worst of modes and corners)
     - +9.0 ps, +10.1 ps (+18.5, +2.9)
     - +30.4 ps, +5.7 ps (+39.2, +4.4)
   * - Static drop (limits 0.4% and 2.6%)
     - VDD 0.352%, VSS 0.314% (0.314%)
     - VDD 2.406%, VSS 1.989% (2.383%, 1.970%)
   * - PLL rail (limit 2%)
     -
     - VDDPLL 0.227%, VSSPLL 0.076% (the same)
   * - Power at the workload
     - 175.1 mW (173.3)
     - 790.0 mW (778.3)
   * - ``bench_cycles_per_atom``, ``bench_frame_cycles_per_atom``
     - 6.000, 9.725 (6.000, 10.283)
     - 6.000, 9.725 (6.000, 10.283)
   * - Mutants caught (control)
     - 96.7% (95.0%)
     - 96.7% (80.0%)
   * - Lines, branches covered
     - 100%, 99.66%
     - 99.87%, 99.48%
   * - Cells: synthesized, placed
     - 77,667, 92,898
     - 51,757, 72,187 (361,059 with the slices)

Mutant survivors: at the slice 26 (the clear counter's bit 2 inverted) and 104 (the CUTOFF register's load
condition stuck at 1), which are 7fc53d4's 27 and 105 under new numbers; at the tile 17, 90, 96, 99 and 108,
which are the same faults as 7fc53d4's 17, 90, 96 and 99 and 1.0's 108. Their reasons stand in the README. The
slice's 106 of 7fc53d4 (a bank write enabled while its write stage is idle) was not drawn. The tile's control
draw caught 16 of 20 (17 of 20 at 7fc53d4 gave 85%).

Own checks in the same run, all passing::

    PASS  core_insertion_max_ps: 599.3 ps (at most 650.0)
    PASS  slice_pin_insertion_max_ps: 302.8 ps (at most 320.0)
    PASS  slice_insertion_max_ps: 296.5 ps (at most 300.0)
    PASS  slice_skew_ps: 16.8 ps (at most 120.0)
    PASS  slvt_share_slice_pct: 10.92% (at most 35)
    PASS  slvt_share_tile_top_pct: 12.64% (at most 35)
    PASS  slvt_share_tile_flat_pct: 11.20% (at most 35)
    PASS  pll_rail_VDDPLL_drop_pct: 0.227% (at most 2), 1.59 mV at u_pll (23.016, 24)
    PASS fourstate: no unknown control output in 1111 samples after reset
    PASS scan_shift: 40 chains carry the pattern through all 93684 scan flops
    PASS  flat_timing: no negative slack in func at ss and ff
    PASS  flat_timing: no negative slack in shift at ss and ff
    PASS  utilization: 64.04% of the core (206 x 214 um), target 63% within 2 points
    PASS  atom_port_at_pins: 285 atom port cells, the farthest 60.7 um from the atom pins (limit 65 um)
    PASS  atom_fifo_region: 0 of 2352 atom FIFO cells outside x 235.0 to 278.6 um, y below 209.7 um

Flat timing in func read +17.1 ps setup at SS and +5.0 ps hold at FF. The slice's share of the insertion,
296.5 ps against 300, has the least margin of the clock figures.

Not proved
----------

The team's equivalence checker gave no answer on the routed tile within CI's budget (600 s on one thread):
it found no relation between the registers, with the PLL control registers and 14,851 other points left
undecided. Naming the four resets, adding ``--chosen-after-reset``, and four threads with 900 s each ended the
same way. The tile of 3a75b19 was proved within the same budget, so a change at the top is the likely cause;
the first suspect is the APB side's catch of the core's held reset, an AND of two core-domain registers that
now resets an APB-domain synchronizer. Sign-off's own equivalence check proved the routed tile equal to the
RTL in the run above (equiv, 6 of 6). The CI step stands in ``signoff/pending`` as ``equivalence-tile``. The
routed slice was proved through its placed netlist (38 s and 12 s on one thread).

The two-lane derivative was not laid out again. Its design and bench checks run on the repaired RTL in CI.
