Third whole sign-off of the tile
================================

We ran ``signoff run signoff/tile.toml --record -j 13`` (signoff 1.6d) in full on a clean checkout of 10abafe,
on the tile routed at 1ef483d over the slice that ``runs/2026-12-23-slice-signoff-4.rst`` signed off. Both
modes were timed at SS, TT and FF. The run took 45 minutes. Timing, power and IR figures rest on the SRAMs'
typical-only views and the PLL's estimated views, so they are estimates.

Verdict: **SIGNOFF FAIL** on ir alone, 28 checks passed, 5 not applicable (frozen, antenna, rebuilt, faults,
record). The levels check passes now that the slice's own run passes on the GDS that the tile reads. The
figures are recorded in ``runs/signoff.csv``.

Report lines::

    PASS  electrical   13 of 13 items passed, 193 s
    PASS  slack        48 of 48 items passed, 194 s
    PASS  gatesim      16 of 16 items passed, 1073 s
    FAIL  ir           3 of 4 items passed, 1385 s
            fail drop/VDD: 2.5737 % (at most 2.5), 18 mV at u_slice_nw (116.37, 426.219)
    PASS  drc          3 of 3 items passed, 2259 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL tile (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 4f9c9b4 (second run)
     - 10abafe (this run)
   * - Setup slack (worst of modes and corners)
     - +32.6 ps
     - +60.5 ps
   * - Hold slack (worst)
     - -3.3 ps (shift, FF, one scan input)
     - +8.4 ps
   * - Static drop, VDD and VSS (limit 2.5%)
     - VDD passes, VSS 2.569%
     - VDD 2.574% (18.0 mV), VSS 2.385% (16.7 mV)
   * - PLL rail, VDDPLL and VSSPLL (``make check-pll-rail``, limit 2%)
     - 0.227%, 0.076%
     - 0.227%, 0.076%
   * - Power (``power_mw``), slices at their own run's power
     - 865.1 mW
     - 869.9 mW
   * - Mutants caught (control)
     - 100% (85%)
     - 100% (85%)
   * - Lines, branches covered
     - 99.9%, 99.3%
     - 99.9%, 99.3%
   * - Router violations, DRC markers
     - 0, 0
     - 0, 0

Runs that led here
------------------

- The slack and electrical checks alone (``signoff run --only slack,electrical``) on the tile of f05dfd9 passed
  after the scan inputs' hold was repaired a second time at the routing stage, on the extracted wires and under
  the shift constraints. The flow's timer had read that path at +2.7 ps where sign-off read -0.4 ps, so the
  repair keeps 15 ps in hand (``route_shift_hold_margin``). It adds 22 buffers.
- A whole run on the tile of 085c688 failed drc on M7.W.2 (0.8 um straps over the slices against the 0.64 um
  limit) and is described in ``runs/2026-12-23-tile-grid-4.rst``.
- A whole run on the tile of 1ef483d at 3ff10e9 was stopped after gatesim failed: the gate-level simulation
  from random start state 2 stopped at time 0 in the PLL model (``tile_pll: enabled with refdiv 9 and fbdiv
  0``). The enable register had powered up at 1 before the reset cleared it. The model's other divider check
  already ignored time-0 values, and 153959a makes this one do the same. In this run gatesim passes 16 of 16.

Diagnosis of the drop
---------------------

The worst point has moved from VSS to VDD at the same slice pin. The new strap pitch gives VDD three straps
under fewer bumps than before (42 against 56) and VSS under more (42 against 28), so VSS went down by 1.3 mV and
VDD up to 18.0 mV. Sign-off's drop analysis gives M7, M8 and M9 all 0.401 ohm a square. The project's grid
analysis took M7's resistance from the platform's wire settings and scaled only M8 and M9 to sign-off's first
figure, so it counted the M7 straps over the slices as far stronger than sign-off does. It predicted 10.8 mV
on VDD and 15.8 mV on VSS for this grid. This is the fifth grid tried for the tile's share, and the miss stays
listed with this figure in ``signoff/pending``.

We then repeated the grid analysis in OpenROAD on the tile's floorplan with sign-off's resistances per square
(M1 to M9 and the cuts, as sign-off's ir report lists them), the feed points of ``signoff/tile_power.toml``,
each slice at 196.9 mW and each SRAM at 3 mW. It reads 18.2 mV on VDD and 17.0 mV on VSS at the same slice pins,
against sign-off's 18.0 and 16.7 mV, so this analysis is calibrated. Its sensitivities on VDD:

.. list-table::
   :header-rows: 1

   * - Change in the analysis
     - VDD at the slices' pins
   * - none
     - 18.2 mV
   * - M7 resistance 20% lower
     - 17.9 mV
   * - M8 and M9 resistance 20% lower
     - 16.6 mV

The drop is carried mostly by M8 and M9. Both are already at the deck's widest strap (2 um, M8.W.5 and M9.W.5)
with about the spacing that the deck asks at that width (1 um, M8.S.8), so about 65% of each layer is supply
metal, and a grid under the same bumps has little left to give. The specification's limit is 3% per core rail
with the levels' drops added. The slice's drop (0.314%) and the tile's (2.574%) add to 2.89%. The tile's share
of 2.5% is the plan's split, and the miss against it stays listed.
