Second whole sign-off of the slice
==================================

We ran ``signoff run signoff/slice.toml --record`` (signoff 1.6d) in full on the slice routed at 0eb3132, the
commit that gave the slice its denser power grid (``runs/2026-12-22-slice-grid.rst``), in both modes at SS, TT
and FF. The run took 41 minutes on eight cores. Timing, power and IR figures rest on the SRAMs' typical-only
views, so they are estimates.

Verdict: **SIGNOFF FAIL**, 25 checks passed, 3 failed (ir, electrical, record), 6 not applicable. The ir and
record checks failed only because their pending rows had nothing left to excuse: the drop now passes and the
run recorded its figures in ``runs/signoff.csv``.

Report lines::

    FAIL  electrical   11 of 13 items passed, 705 s
            fail slew/func/SS: 20 pins over; worst g_lane[0].u_lane.au_j2[4]$_DFF_P_/SE 0.3427 ns (at most 0.32),
                 rebuffer1129/A 0.3414 ns (at most 0.32)
    FAIL  ir           2 of 3 items passed, 2296 s
            fail pending/*: nothing fails under the pending row slice:ir: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row slice:record: remove the row

.. list-table:: Figures against the first whole run
   :header-rows: 1

   * - Figure
     - be73012
     - 0eb3132
   * - Static drop (``ir_drop_pct``)
     - 1.256% (VDD)
     - 0.314% (2.2 mV), limit 0.5%
   * - Setup slack, func SS
     - +20.3 ps
     - +22.2 ps
   * - Hold slack, FF
     - +6.0 ps
     - +6.4 ps
   * - Power (``power_mw``, SRAMs at 3 mW)
     -
     - 196.0 mW
   * - Mutants caught
     -
     - 93.3% (control 90.0%)
   * - Lines, branches covered
     -
     - 100%, 99.7%
   * - Router violations, DRC
     - 0, 0
     - 0, 0

Diagnosis and what followed
---------------------------

- Electrical: the 20 pins are scan-enable pins. The functional constraints hold scan_en at 0, so timing repair
  treats its nets as constants, and on this placement it rebuilt the top of the scan-enable tree into a chain
  of eleven inverters and buffers (``rebuffer1443`` to ``rebuffer1318``) without regard to their slew. The
  scan-enable tree's nets are now marked as not to be touched when the tree is built, and the slice is routed
  again; the next whole run gives the result.
- Mutants: the saturation test now catches mutants 0 and 24. Mutants 26, 28, 104 and 105 still survive
  (the draw passes its bar, so no pending row); the README lists them while the bench is extended.
- The ir and record rows are removed from ``signoff/pending``.
