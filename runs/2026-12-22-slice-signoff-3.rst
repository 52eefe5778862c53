Third whole sign-off of the slice
=================================

We ran ``signoff run signoff/slice.toml --record`` (signoff 1.6d) in full on the slice routed at 3a3ee92, in both
modes at SS, TT and FF, with the bench of 6b59a2c (the fabric reset test with short resets in the compute phase).
The run took 40 minutes on eight cores. Timing, power and IR figures rest on the SRAMs' typical-only views, so
they are estimates. Two runs between this one and the second were stopped early and are not recorded in full:
one at f20d414 failed on the register clock pins' slew at TT (five pins at 63.4 ps against 60) and again on the
scan-enable pins (the tree had been buffered away by timing-driven placement), and one at 777d7cd found the
scan-enable tree's buffers and nets under one name, which the netlist reader refuses, and the tree's nets
unrouted, because the router passes by nets held against changes. Each is mended in the flow (b6733b3, 76a34e9,
ce581ed, 1783015).

Verdict: **SIGNOFF FAIL**, 26 checks passed, 1 failed (electrical), 7 not applicable. The figures are recorded in
``runs/signoff.csv``.

Report lines::

    FAIL  electrical   11 of 13 items passed, 822 s
            fail slew/func/SS: 10 pins over; worst g_lane[0].u_lane.g_hold_gate[3].u_hold_gate.u_icg_copy10/SE
                 0.3488 ns (at most 0.32), g_lane[0].u_lane.g_hold_gate[3].u_hold_gate.u_icg_copy11/SE 0.3485 ns
    PASS  ir           2 of 2 items passed, 2142 s
    PASS  mutants      2 of 2 items passed, 2352 s

.. list-table:: Figures
   :header-rows: 1

   * - Figure
     - 0eb3132 (second run)
     - 3a3ee92
   * - Static drop (``ir_drop_pct``), limit 0.5%
     - 0.314%
     - 0.361% (2.52 mV)
   * - Setup slack (worst of modes and corners)
     - +22.2 ps
     - +15.4 ps
   * - Hold slack (worst)
     - +6.4 ps
     - +5.4 ps
   * - Register clock pin slew at TT, limit 60 ps
     -
     - 49.1 ps
   * - Power (``power_mw``)
     - 196.0 mW
     - 195.7 mW
   * - Mutants caught (control)
     - 93.3% (90.0%)
     - 96.7% (90.0%)
   * - Lines, branches covered
     - 100%, 99.7%
     - 100%, 99.7%

Diagnosis and what followed
---------------------------

- Electrical: the clock-tree stage copies each clock gate for every 30 registers, and the copies join the
  scan-enable net of the gate they copy. The flow now gives each such net over 24 pins a tree of its own
  (3a3ee92), which left ten copies far from their tree's buffers at up to 349 ps. The functional constraints
  hold scan_en constant, so the flow's repair passes these nets by. The next change repairs them in the
  clock-tree stage with the constant lifted; its result is in ``runs/2026-12-22-slice-scan-enable.rst``.
- Mutants: the fabric reset test's short resets catch mutant 26. Mutants 28, 104 and 105 survive; the README
  gives the reasons why 28 and 105 cannot be seen at the tile's ports and why 104 has no defined result.
